# Reference model acceptance

The reference model was run on 20 generated panels for each of four settings:
grids of 16 x 16 and 20 x 20 zones, each with the PCB and the fan-out warp
profile of the reference model document (section Panel generator). Every panel
is 60,000 px square with 1,024 fiducials and 5,000 held-out check points.
Margins are half a pitch, B = 64, `FID_MIN` = 4 and `RESID_LIMIT` = 256 (1.0 px),
with 0.1 px rms measurement noise. The metrics and bars are those of the
reference model document (section Acceptance). Both bars are met in all four
runs and no panel was rejected.

## Commands

```
PYTHONPATH=model python3 -m ldimodel accept --grid 16 --fiducials 1024 --panels 20 --seed 1 --profile pcb --out build/model/final/grid16_pcb.json
PYTHONPATH=model python3 -m ldimodel accept --grid 20 --fiducials 1024 --panels 20 --seed 2 --profile pcb --out build/model/final/grid20_pcb.json
PYTHONPATH=model python3 -m ldimodel accept --grid 16 --fiducials 1024 --panels 20 --seed 3 --profile fanout --out build/model/final/grid16_fanout.json
PYTHONPATH=model python3 -m ldimodel accept --grid 20 --fiducials 1024 --panels 20 --seed 4 --profile fanout --out build/model/final/grid20_fanout.json
PYTHONPATH=model python3 -m ldimodel examples
PYTHONPATH=model python3 -m ldimodel crosscheck --seed 1 --lines 24
PYTHONPATH=model python3 -m ldimodel accept --grid 16 --fiducials 1024 --panels 1 --seed 1 --profile pcb --stride 1 --out build/model/full_pairs/grid16_pcb.json
```

The last command was repeated with the seed and profile of each of the other
three runs.

Two runs went side by side, each on one core. The series was run three times
while the code changed in ways that leave every figure unchanged (the wording of
the summary lines, the band evaluation in chunks, a rewrite of the warp sum and
the generator change for counts that are not a square, described under Fewer
fiducials). All three passes gave the same figures. The log lines and times
below are from the last pass, on a busier machine than the first, which took
200 s to 273 s a run.

End of the 20 x 20 fan-out log:

```
panel  19 landed 100.00 %, worst 0.278 px, step 0.0078 px (B = 1: 0.1992 px), 422 s
landed 100.00 % of 100000 held-out points (bar 95 %): PASS
worst error 0.489 px in accepted panels, 95th percentile 0.134 px, rms 0.059 px
worst seam step 0.0080 px (bar 0.25 px): PASS
worst seam step without blending (B = 1): 0.2967 px
rejected panels 0, 422.0 s
accept PASS
```

## Results

Worst error and 95th percentile take the larger of the two axes at each check
point, and rms is taken over both axes.

| Grid | Profile | Seed | Landed | Worst error | 95th percentile | rms | Worst seam step | Rejected | Time |
|---|---|---|---|---|---|---|---|---|---|
| 16 x 16 | PCB | 1 | 100.00 % | 0.325 px | 0.111 px | 0.047 px | 0.0079 px | 0 | 221 s |
| 20 x 20 | PCB | 2 | 100.00 % | 0.368 px | 0.116 px | 0.051 px | 0.0079 px | 0 | 372 s |
| 16 x 16 | fan-out | 3 | 100.00 % | 0.445 px | 0.161 px | 0.070 px | 0.0080 px | 0 | 263 s |
| 20 x 20 | fan-out | 4 | 100.00 % | 0.489 px | 0.134 px | 0.059 px | 0.0080 px | 0 | 422 s |

The worst check point of every run lies within 300 px of the panel edge, in an
edge zone whose map is extrapolated beyond its outermost fiducials. The
20 x 20 fan-out run lands every point but keeps only 0.011 px to the bar there.

With blending the worst seam step is two counts of 2^-8 px. It comes from the
floors in t and in the blend, not from the maps. The same pairs with B = 1 and
the same coefficients show what blending removes:

| Grid | Profile | Step with B = 64 | Step with B = 1 |
|---|---|---|---|
| 16 x 16 | PCB | 0.0079 px | 0.199 px |
| 20 x 20 | PCB | 0.0079 px | 0.223 px |
| 16 x 16 | fan-out | 0.0080 px | 0.277 px |
| 20 x 20 | fan-out | 0.0080 px | 0.297 px |

Without blending both fan-out runs would miss the 0.25 px bar.

The first panel of each run was repeated with `--stride 1`, which takes the x
pairs of the column bands on every line and the y pairs of the row bands on
every column (229 million and 290 million pairs instead of 14 and 20 million):

| Grid | Profile | Sampled, B = 64 | Every line, B = 64 | Sampled, B = 1 | Every line, B = 1 |
|---|---|---|---|---|---|
| 16 x 16 | PCB | 0.0078 px | 0.0078 px | 0.0898 px | 0.0937 px |
| 20 x 20 | PCB | 0.0078 px | 0.0079 px | 0.1486 px | 0.1486 px |
| 16 x 16 | fan-out | 0.0079 px | 0.0079 px | 0.1288 px | 0.1288 px |
| 20 x 20 | fan-out | 0.0079 px | 0.0079 px | 0.1641 px | 0.1641 px |

The sampling misses nothing with blending. Without blending it can read up to
4 % low, so the B = 1 figures above are lower bounds.

## Fit margins

The same seeded panels were fitted again by a short script in the build folder
to see how close they come to the rejection limits:

```
grid 16 pcb: largest residual 0.499 px (limit 1.0 px), fewest members 9, smallest det ratio 16.55 (reject below 1)
grid 20 pcb: largest residual 0.450 px (limit 1.0 px), fewest members 4, smallest det ratio 4.32 (reject below 1)
grid 16 fanout: largest residual 0.720 px (limit 1.0 px), fewest members 9, smallest det ratio 19.39 (reject below 1)
grid 20 fanout: largest residual 0.470 px (limit 1.0 px), fewest members 4, smallest det ratio 4.89 (reject below 1)
```

The same panels were then fitted with the reset value of `RESID_LIMIT`
(128, 0.5 px):

```
grid 16 pcb, RESID_LIMIT 128: 0 of 20 rejected, codes [0]
grid 20 pcb, RESID_LIMIT 128: 0 of 20 rejected, codes [0]
grid 16 fanout, RESID_LIMIT 128: 10 of 20 rejected, codes [0, 4]
grid 20 fanout, RESID_LIMIT 128: 0 of 20 rejected, codes [0]
```

Half of the 16 x 16 fan-out panels would be rejected with code 4 at the reset
value, although with the 1.0 px limit every one of them is accepted and lands
all its check points. The largest PCB residual, 0.499 px, is just inside the
reset limit. The host must raise the limit for fan-out panels, and the reset
value may deserve a second look. On a
20 x 20 grid the corner zones keep as few as 4 members, the smallest count that
passes, so one lost fiducial there rejects the panel with code 1.

## Fewer fiducials

Two more PCB runs used 512 fiducials, a count that the product allows but that
is not part of the acceptance:

```
PYTHONPATH=model python3 -m ldimodel accept --grid 16 --fiducials 512 --panels 20 --seed 5 --profile pcb --out build/model/fewer3/grid16_512.json
PYTHONPATH=model python3 -m ldimodel accept --grid 20 --fiducials 512 --panels 20 --seed 6 --profile pcb --out build/model/fewer3/grid20_512.json
```

| Grid | Fiducials | Rejected | Landed | Worst error in accepted panels |
|---|---|---|---|---|
| 16 x 16 | 512 | 9 of 20, code 1 | 54.99 % | 0.588 px |
| 20 x 20 | 512 | 20 of 20, code 1 | 0 % | none accepted |

Both runs fail the landing bar, because every rejection is a zone left with 3
members. The 11 accepted 16 x 16 panels land between 99.92 % and 100 % of their
points. At 512 fiducials a half-pitch margin is not enough for these grids, so
you need a wider margin or more fiducials.

The first attempt at 512 left the last 17 cells of the bottom row empty, which
emptied a zone there in every panel. The generator now leaves out cells at
random instead. A square count such as 1,024 leaves out none and draws the same
numbers as before, which the last pass of the whole series confirms.

## Examples

The degenerate example of a 4,096 x 15,000 px zone and the window-limit case
both behave as the specification's Fit section requires:

```
nearly collinear: N 4, det 64794298, N^3 (Qx Qy)^2 58919502217216, det * 2^10 / threshold = 0.001126, code 2
well spread: N 5, det 538381466575, N^3 (Qx Qy)^2 115077152768000, det * 2^10 / threshold = 4.791, code 0
window_limit fit: code 3 at zone (2, 0)
zone (2, 0) x map at zone corners x = 2024, 2535: 38.401 px, 63.950 px
zone (2, 0) x map at grown zone corners x = 1896, 2663: 32.001 px, 70.350 px
without the window test: r_x 65 from stripe column 1561 (panel x 2561, zone (3, 0) starts at 2536), largest d 64.797 px at panel x 2597
```

At the corners of the zone itself the map stays within 64 px, so a test there
would pass it. The grown corner reaches 70.35 px and the zone is rejected. With
the test skipped the blend reaches 64.797 px and r_x = 65, outside the cache.

## Checks seen to fail

Each check was run once on a bad input. `crosscheck --fault` corrupts one
descriptor and one fit comparison and ends with `crosscheck FAIL (1001)`.
`accept --fault` adds +-40 px to c0x of alternate zones and ends with
`landed 0.10 %` and `worst seam step 0.6326 px`, both FAIL. `examples --fault`
spreads the collinear set and lowers zone (2, 0) by 8 px, and all three of its
checks fail. `verify` reported FAIL on case folders with a changed stripe byte
(FCS), a changed bitmap digit, a changed descriptor and a changed readback word,
and on case files written before the register tags were put in phase order. A
script in the build folder that corrupts the exact descriptor path made
`stimulus` end with `stimulus FAIL (2)`.

## Not checked

* The seam step covers the subset of pairs given in the reference model
  document, not every pair. x pairs inside row seam bands away from column
  seams and y pairs inside column seam bands away from row seams were never
  evaluated, and lines or columns between the samples only on the first panel
  of each run.
* Only the 60,000 px panel, half-pitch margins, and B = 64 and B = 1 were run,
  with 1,024 fiducials and, for PCB panels only, 512. Other counts, margins and
  pitches were not.
* Panels with outliers other than the reject_residual case were not generated,
  so the residual limit's power to find a bad fiducial among good ones at full
  size is not measured.
* The model's arithmetic is compared only with its own plain-integer twin,
  written from the same specification. The comparison with the RTL belongs to
  the testbench.

## Release on commit c448786

`make release` from a clean checkout ran `make accept` on commit c448786 in
17.1 min. All four settings passed, each with 100.00 % of its 100,000
held-out points within 0.5 px and a worst seam step of 0.0079 or 0.0080 px
(0.25 px bar); without blending (B = 1) the worst step was 0.2967 px.
