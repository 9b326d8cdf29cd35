# Full-size place and route 45: a tighter core target for the placement

Commit 6d73e50 added `pnr_run.py --place-core-mhz`, which constrains the
core clock's global net (`$glbnet$clk_core`) to a tighter target in the
pre-place script and sets 120 MHz back in a pre-route script. The idea was
that the placer weighs only the paths under their slack, so a core path that
meets 120 MHz by a few tenths of a nanosecond after placement gets no weight
and can miss after routing, as the 0.06 to 0.18 ns core misses of run 43 did.

Run 45 placed the netlist of runs 40 and 43 (`ldi.json` hash a67ea567) with
the floorplan of run 43 and the placement target 126 MHz (+5 %):

```
make pnr PNR_BAR=1 FLOORPLAN="--lane-multipliers --fitter-bottom --spread-links" PLACE_CORE_MHZ=126
```

## Result

The constraint was taken:

```
Info: constraining clock net '$glbnet$clk_core' to 126.00 MHz
Info: Max frequency for clock               '$glbnet$clk_core': 91.12 MHz (FAIL at 126.01 MHz)
```

but seed 1's log up to the end of placement is the same as run 43 seed 1's,
line for line, but for that constraint line and the run times: the same
analytic placer wire lengths at every iteration, the same annealer timing
cost (1391 at its first iteration, 1671 at its last) and the same estimate
after placement, 91.12 MHz. The placer's estimate is far below either
target, so every core path already counts as critical to it, and a tighter
target moves nothing. The run was stopped after placement, as the routing
would repeat run 43. No seed was routed, so there is no placement picture.

## Decision

The option was removed again (the commit after 6d73e50). The core misses of
run 43 are to be taken in hand in the logic or the floorplan.
