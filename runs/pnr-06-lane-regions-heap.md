# Full-size place and route 6: lane regions with the heap placer

The sixth run placed the netlist of the fifth (commit 5eca556) with the
floorplan of commit 70dcf1f. Every block RAM had its fixed site as before, and
each lane was constrained to a rectangular region of its own: the columns of
its six cache blocks, between the DSP rows on either side of its EBR row
(rows 10 to 34 for lanes 0 to 7 around EBR row 22, rows 58 to 82 for lanes 8
to 15 around EBR row 70). The heap placer and router2 were used as in the
fifth run.

## Result

Every seed was still in the heap placer's first strict legalisation after
more than 25 minutes, with no further line in its log, and all were stopped.
The fifth run had finished the whole placement of the same netlist in 18 to
21 minutes.

| Run | Placer | Lane regions | Placement |
|---|---|---|---|
| 5 | heap | none | 1,057 to 1,251 s |
| 6 | heap | one per lane | not finished after 25 min |

## Cause and fix

The log gives no cause. The heap legaliser places each cell at the nearest
free site that its region allows, and the lanes' regions hold about half the
fabric's rows, so the stall is most likely in that search rather than in the
netlist. No figure was taken from this run.

The floorplan script now takes the lane regions and the lane multiplier sites
as options (commit 23180b8), so that the seventh run can compare the static
placer with lane regions against the heap placer with every lane block RAM
and multiplier fixed.
