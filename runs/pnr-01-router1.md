# Full-size place and route 1: heap placer and router1

The first place and route of the whole design ran the netlist of commit
815c010 (39,823 LUT4, 36,253 FF, 116 block RAMs, 52 multipliers after
packing) through `make pnr` on seeds 1 to 4, with the heap placer and
nextpnr's default router1. The heap placer was used because the static placer
never converged on the lane's six PDPW16KD in the lane's out-of-context runs
(Warp lane out-of-context timing).

## Result

Placement took about 15 minutes per seed (HeAP 312 s, then 609 s of
refinement on seed 1). The timing estimate after placement was:

| Clock | Target (MHz) | Estimate after placement (MHz) |
|---|---|---|
| core | 120 | 77.81 |
| ctrl | 60 | 69.10 |
| tx | 125 | 161.84 |
| rx0 | 125 | 136.71 |
| rx1 | 125 | 142.67 |

Router1 did not converge. After 2,519 s of routing, seed 1 still had 57,766
overused wires and seed 2 had 100,123, and both were falling slowly. Seeds 3
and 4 were stopped after about 20 minutes of routing with 98,000 and 123,000,
and seeds 1 and 2 after 42 minutes. No routed result, critical path or
picture exists for this run. A placement-only run of seed 1 with `--no-route`
gave the same estimate, but nextpnr writes no critical path without routing,
and a placed netlist cannot be routed in a second nextpnr process because
packing runs again and fails to place the control PLL.

## Cause and fix

The descriptor bus (239 bits) left the blender from one register and fanned
out to all sixteen lanes, and each channel's line broadcast (49 bits) fanned
out to eight lanes. The lanes are spread over the whole fabric, so every bit
of these buses was a long net with many loads. Both buses now pass through two
register stages with one copy per group of four lanes, and the sequencer
counts the delayed line ends so that the fill rules still see a line exactly
when the lanes do. The flow now routes with router2 on two threads per seed.

| Setting | Run 1 | Run 2 |
|---|---|---|
| Netlist | 815c010 | e569012 |
| Descriptor and broadcast fan-out | direct | two stages, four copies |
| Router | router1 | router2 |
