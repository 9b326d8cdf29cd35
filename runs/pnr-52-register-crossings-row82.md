# Full-size place and route 52: register crossings in EBR row 82

Run 52 placed the netlist of commit a1f6b03 (`ldi.json` hash 2e043abd) from
a clean clone. Against run 51 the netlist has the register path of commit
7a51f3c (busy until drained, reads carrying their words, the shared
register unit time, the status frame first) and the FIFO pointer registers
of commit fe5ba29, and the floorplan puts both register crossings in EBR row
82, sites 0 to 15 (columns 4 to 37), with EBR row 46 as in run 47. A first
start on commit fe5ba29 stopped on every seed at once, because the floorplan
named the revision site X53/Y82/EBR1, which does not exist. Commit a1f6b03
derives it from the row and the index (X51/Y82/EBR1).

```
make pnr PNR_BAR=1
```

## Result

| Seed | Placer estimate rx0 / rx1 / core (MHz) | Router | Time | Verdict |
|---|---|---|---|---|
| 1 | 92.38 / 98.65 / 89.61 | rip-up stopped at iteration 499, 48 arcs under their slack | 44.6 min | FAIL (stopped) |
| 2 | 84.62 / 105.08 / 96.58 | diverged at iteration 54, 2,532 wires overused | 37.0 min | FAIL (stopped) |
| 3 | 92.33 / 95.16 / 90.61 | 2 wires overused, 44 arcs under their slack at iteration 773 | stopped by hand | FAIL |
| 4 | 79.61 / 115.90 / 99.56 | rip-up stopped at iteration 158, 53 arcs | 32.2 min | FAIL (stopped) |
| 5 | 92.33 / 117.14 / 91.12 | diverged at iteration 63, 1,277 wires overused | 27.7 min | FAIL (stopped) |
| 6 | 102.34 / 103.72 / 96.01 | rip-up stopped at iteration 125, 50 arcs | 28.3 min | FAIL (stopped) |
| 7 | 88.28 / 116.46 / 97.75 | diverged at iteration 419, 202 wires overused | 44.3 min | FAIL (stopped) |
| 8 | 86.86 / 113.19 / 92.17 | rip-up stopped at iteration 194, 23 arcs | 32.5 min | FAIL (stopped) |

```
pnr_run: seed 8: timing-driven rip-up stopped at iteration 194: 23 arcs under their slack, no fewer since iteration 144, first iteration without overused wires 144, after 32.5 min
pnr_run: seed 5: router diverged at iteration 63: 1277 wires overused, against 317 at iteration 30, after 27.7 min
```

Five seeds routed without overuse but kept 23 to 53 arcs under their slack,
and three diverged. No seed has a routed result, so the run has no timing
report and no placement picture.

## Cause

The congestion moved: no seed diverged in the fitter's area, and seed 5
overused wires around EBR row 22 by receiver B (columns 8 to 31, rows 16 to
31). The timing did not hold. The placer's estimates of the rx clocks fell
to 79.61 to 117.14 MHz, against 117.30 to 142.53 MHz for the same seeds of
run 51, while the core and ctrl estimates stayed where they were. The
receivers sit by the RGMII pins (rows 23 to 45 of the left edge), 40 to 60
rows from the register crossings in EBR row 82, and every write of a
register frame, its commit and the crossing's cut flag crossed that
distance within one rx cycle.

## Fix

Commit eea5959 carries the receiver's writes, commit, discard and reserve
to the crossing through a register, and the cut and drained flags back
through one. The receiver decides at least four rx cycles after a frame's
last word, so the cut that it reads is still the frame's own. Run 53 places
that netlist on the same floorplan.
