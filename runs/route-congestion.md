# Router overuse of the release's eight seeds

Where the router overuses wires on each seed of the place-and-route step of
`make release` on commit c448786 (netlist hash 755fd46f, the netlist of run
31). `pnr_run.py` passes `--router2-heatmap` to nextpnr, which writes the
overuse of each routing iteration by tile and by net. `scripts/route_heat.py`
sums them into 8-by-8 tile blocks and into net groups (bit indices and the
cell names that the packer appends dropped).

```
python3 scripts/route_heat.py <pnr folder>/seed6
python3 scripts/route_heat.py <pnr folder>/seedN --iteration 16 --top 3
```

## Iterations of each seed

| Seed | Wires overused at iteration 16 | Iterations | Router time | Largest net group at iteration 16 |
|---|---|---|---|---|
| 1 | 242 | 74 | 383 s | `u_link.per_link[].event_match~` 13.6 % |
| 2 | 237 | 94 | 435 s | `u_ctl.arm_index~` 16.9 % |
| 3 | 212 | 105 | 490 s | `u_ctl.arm_index~` 16.0 % |
| 4 | 221 | 101 | 487 s | `u_ctl.arm_index~` 14.9 % |
| 5 | 234 | 109 | 494 s | `u_ctl.arm_index~` 19.7 % |
| 6 | 2,812 | 48, stopped at the 100-minute limit | | `u_link.per_link[].event_match~` 13.1 % |
| 7 | 247 | 192 | 753 s | `u_ctl.arm_index~` 21.1 % |
| 8 | 335 | 343 | 1,181 s | `u_ctl.arm_index~` 17.6 % |

Seed 6 has about ten times the overuse of the others at iteration 16, its
least (2,812 wires). From there its overuse grows each iteration, to 16,599
wires at iteration 48, so the router diverges rather than converging slowly.

## Where seed 6 overuses

At iteration 16 (the heat map counts a wire in each tile that it crosses, so
its sum, 5,633, is larger than the log's 2,812 wires):

| Tile block (X, Y), 8 by 8 | Overused | Share |
|---|---|---|
| 16-23, 40-47 | 615 | 10.9 % |
| 40-47, 48-55 | 589 | 10.5 % |
| 32-39, 48-55 | 422 | 7.5 % |
| 24-31, 48-55 | 374 | 6.6 % |
| 16-23, 48-55 | 362 | 6.4 % |
| 8-15, 40-47 | 351 | 6.2 % |
| 32-39, 56-63 | 242 | 4.3 % |
| 24-31, 40-47 | 240 | 4.3 % |

| Net group | Overused | Share |
|---|---|---|
| `u_link.per_link[].event_match~` | 740 | 13.1 % |
| `u_ctl.arm_index~` | 497 | 8.8 % |
| `u_ctl.do_clear_counters~` | 269 | 4.8 % |
| `ev_data[]` | 241 | 4.3 % |
| `u_ctl.read_value_q~` | 226 | 4.0 % |
| `u_reg.send_word~` | 203 | 3.6 % |
| `cfg_data[]` | 154 | 2.7 % |
| `u_eth[].port.link.receiver.verdict_match~` | 106 | 1.9 % |
| `u_eth[].port.link.receiver.flags~` | 85 | 1.5 % |
| `ctl_wdata[]` | 70 | 1.2 % |

The overuse lies in one area, tile columns 8 to 47 and rows 40 to 63, and on
the ctrl domain's logic: the link counters' event decode and counting
(`link_regs`, fed by `ev_data`), the control unit's command and buffer state
logic (the `arm_index` cone), its counter clear, its read-back multiplexer
(`read_value_q`), the register unit's reply words and the configuration
words to the receivers (`cfg_data`). The same net groups lead on every seed,
also on the seeds that route; seed 8, which needed 343 iterations, still had
`u_ctl.arm_index~` as 35.5 % of its 62 overused wires at iteration 100.

## What follows

This is the control unit congestion that doc/floorplan.rst (Margin and what
is left) describes for runs 14 to 20, now with the link counters beside it.
No change was made: the release keeps the netlist of run 31. The change that
floorplan.rst lists for it, the control unit's register file split from its
buffer and command state with a read multiplexer in two registered levels,
would spread this logic; registering `ev_data` into the link counters and
the counter clear would take two more of the largest groups.

## Failed or unchecked

* The net groups are named after the packer's cells, which take the name of
  one net of their logic cone. A group such as `u_ctl.arm_index~` holds the
  cone that yosys named after `arm_index`, not only that signal.
* Only the release's heat maps were read; the runs before it were not mapped
  in this way.
