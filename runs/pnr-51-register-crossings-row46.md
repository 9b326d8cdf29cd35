# Full-size place and route 51: 4,096-word register crossings in EBR row 46

Run 51 placed the netlist of commit 7b48b6d (`ldi.json` hash d1c607e7) from
a clean clone with the default floorplan. Against run 50 each link's
register crossing holds 4,096 words in eight block RAMs instead of one, the
receiver writes busy records, and the register unit sees the crossing's
read-side reset (commit 25da25f). The floorplan put each link's eleven
blocks in EBR row 46, link A at sites 0 to 10 and link B at sites 12 to 22,
and the reply buffer at site 24 (columns 4 to 58). The netlist has 131 block
RAMs (35 DP16KD, 96 PDPW16KD), 14 more than run 50.

```
make pnr PNR_BAR=1
```

## Result

| Seed | Router | Least overuse | Time | Verdict |
|---|---|---|---|---|
| 1 | diverged at iteration 67, 1,036 wires overused | 236 at iteration 41 | 39.5 min | FAIL (stopped) |
| 2 | diverged at iteration 43, 2,446 | 594 at iteration 22 | 36.5 min | FAIL (stopped) |
| 3 | 2,789 wires overused at iteration 42 | 1,063 at iteration 24 | stopped by hand | FAIL |
| 4 | diverged at iteration 93, 468 | 102 at iteration 47 | 39.5 min | FAIL (stopped) |
| 5 | diverged at iteration 105, 539 | 131 at iteration 50 | 35.4 min | FAIL (stopped) |
| 6 | diverged at iteration 55, 1,581 | 354 at iteration 31 | 38.0 min | FAIL (stopped) |
| 7 | 3,119 wires overused at iteration 40 | 1,012 at iteration 26 | stopped by hand | FAIL |
| 8 | diverged at iteration 65, 638 | 156 at iteration 44 | 33.7 min | FAIL (stopped) |

```
pnr_run: seed 8: router diverged at iteration 65: 638 wires overused, against 156 at iteration 44, after 33.7 min
pnr_run: seed 4: router diverged at iteration 93: 468 wires overused, against 102 at iteration 47, after 39.5 min
```

No seed routed. Seeds 3 and 7 were stopped by hand with the run, after six
seeds had crossed the divergence rule and the next netlist was ready, so the
run has no routed result and no placement picture.

## Cause

At their least overuse, seeds 4 and 5 overused wires mostly in the fitter's
area (columns 72 to 95, rows 48 to 79), led by `u_fit.div.magnitude` and
the multiply accumulator, where one seed in most earlier runs diverged.
Seed 8 overused them in the middle of the device (columns 48 to 71, rows 32
to 55), led by the register unit's `transmit_seen` and `send_word` cones,
the link registers' `load_pending` and the link configuration words:

```
| 56-63, 48-55 | 40 | 12.8 % |
| 48-55, 48-55 | 32 | 10.3 % |
| `u_reg.mdio.transmit_seen~` | 24 | 7.7 % |
| `u_link.per_link[].load_pending~` | 21 | 6.7 % |
```

Link B's register crossing in columns 37 to 53 and the reply buffer in
column 58 drew the register unit and the link registers from the left edge
into the middle, beside the blender's and the lanes' logic, which pushed the
fitter further into its own congested area.

## Fix

Commit 41be39f puts both register crossings in EBR row 82 (sites 0 to 15,
columns 4 to 37), above the control unit region where the register bus
runs, and leaves EBR row 46 with the stripe and transmit crossings and the
reply buffer at the sites of run 47. The revision ROM moves to site 21 of
EBR row 82. Run 52 places the next netlist on that floorplan.
