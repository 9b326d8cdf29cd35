# Release run 4: four-state start-up under Icarus

The whole top level was simulated as RTL under Icarus Verilog 13.0 with
`SIM_SHORT` set to 1, the primitive models of `sim/prim`, both PHY models, the
modulator receiver and the trigger source. The run covers the first 150 µs
after power-up, in which the PLLs lock, every domain leaves reset, the PHY
resets are released and the first MDIO reads are answered. Every control
output was known at the end of the reset and stayed known to the end of the
run, so the run passes.

```
make -f Makefile -f tests/gate/gate.mk four-state
  tests/gate/four_state.py --build build/gate/four
  iverilog -g2012 -s tb_four_state ...
  vvp -n four_state.vvp +run_us=150
```

The run used commit b537a5b, whose RTL is that of commit 45f8972. It took
2 min 40 s of wall time on one core, of which 157 s were the simulation and
about 1 s the compile.

## Why the RTL needed rewrites

Icarus 13 stops on the RTL as committed. It reports five syntax errors, for
the `'{default: FREE}` pattern in `ctl_unit.sv` and the named `uop_t`
patterns in `fit_unit.sv`, and then aborts on the chip select decode of the
PDPW16KD model (`eval_tree.cc:570: failed assertion`). With those rewritten,
it reports 13 elaboration errors: conditionals between enum constants need a
cast, and `link_regs.sv` reads `counter[link]` with a variable index.

The runner copies `rtl` and `sim/prim` into the build folder and rewrites
these constructs with the same meaning. Each rewrite must match exactly as
often as listed in the testbench document (section Netlist and four-state
runs), so a changed RTL line stops the run.

| RTL | Icarus 13 |
|---|---|
| as committed | 5 syntax errors, then the compiler aborts on `pdpw16kd.sv` |
| patterns and decode rewritten | 13 elaboration errors |
| all 16 rewrites | compiles, run passes |

## Result

The reset ended at 14.133 µs, when the last unit reset copy went low.

```
four_state: reset ended at 14.133 us
four_state: output          known at (us)  value  at reset    at end   unknown
four_state: mod_shutter             0.000      0         0         0         0
four_state: mod_frame_p             3.954      0         0         0         0
four_state: sdram_a_cs_n            3.942      1         1         1         0
four_state: sdram_a_cke             0.000      0         1         1         0
...
PASS four_state (21 outputs known from 14.133 us)
```

| Output | Known at (µs) | Value then | At reset end | At 150 µs |
|---|---|---|---|---|
| `mod_shutter` | 0.000 | 0 | 0 | 0 |
| `mod_frame_p` | 3.954 | 0 | 0 | 0 |
| `sdram_a_cs_n`, `sdram_b_cs_n` | 3.942 | 1 | 1 | 1 |
| `sdram_a_cke`, `sdram_b_cke` | 0.000 | 0 | 1 | 1 |
| `sdram_a_ras_n`, `sdram_b_ras_n` | 3.950 | 1 | 1 | 1 |
| `sdram_a_cas_n`, `sdram_b_cas_n` | 3.950 | 1 | 1 | 1 |
| `sdram_a_we_n`, `sdram_b_we_n` | 3.950 | 1 | 1 | 1 |
| `eth0_reset_n`, `eth1_reset_n` | 0.100 | 0 | 1 | 1 |
| `eth0_tx_ctl`, `eth1_tx_ctl` | 0.108 | 0 | 0 | 0 |
| `eth_mdc` | 0.100 | 0 | 0 | 1 |
| `led[0]` | 0.100 | 0 | 1 | 1 |
| `led[1]` | 0.100 | 0 | 0 | 1 |
| `led[2]`, `led[3]` | 0.100 | 0 | 0 | 0 |

No output was X or Z after the reset, and the PHY and modulator models
counted no violation.

The SDRAM command pins and the frame pin are unknown before 3.94 µs. Their
output registers run on the core clock, which first ticks after the core PLL
locks, and the core reset registers start as X in Icarus, because the
asynchronous assertion at time zero reaches them in the same time step as
their start. CKE is 0 from time zero, so an SDRAM ignores the command pins
meanwhile. Chip select starts at the power-up value 1 of the OFS1P3BX model
and is X for zero time at the first core edge, when its preset and its data
both come from registers that were X until then.

## Failing on bad input

| Bad input | Outcome |
|---|---|
| `--plant`, the test register of the control unit (`test_bits`) left unknown at reset | `led[1]`, `led[2]` and `led[3]` unknown at the end of the reset, planted fault caught |
| `iverilog` not on `PATH` | `FAIL iverilog not found` |
| `RTL_DIR` copy of `rtl` with one `'{default: FREE}` already rewritten | `FAIL rtl/ctl/ctl_unit.sv: 'default pattern of the two buffer states as a replication' matches 1 times, expected 2` |
| `--run-us 5`, shorter than the reset | `FAIL four_state: the unit resets were still asserted or unknown at 5.0 us` |

The check for 21 table rows was not provoked separately. The `RTL_DIR` case
ran with commit 010264b, which added that variable.

## Not checked

* The SDRAM model cannot run under Icarus, so DQ floats, no read data is
  checked and the SDRAM initialization sequence is not seen by a model.
* Only the start-up is covered. No stripe was received or exposed, and no
  output was watched through a domain reset, a lock loss or an outage.
* Port B was not yet qualified at 150 µs (`led[2]` low), because only one
  MDIO poll of each PHY fell inside the run.
* The data, clock, address, bank and mask pins are not watched.
* Icarus prints `internal error: 18vvp_fun_anyedge_aa: recv_object(...) not
  implemented` once at the start. The model test `tb_icarus_smoke`, which
  contains no RTL, prints it as well. The runner notes it once and would fail
  on a second one.

## Run on the RTL of commit d7bd65f

The run was repeated on the RTL of commit d7bd65f with the runner of commit
635aaa6, which rewrites five more constructs that Icarus 13 rejects in the
RTL added since (the lane loops of the top level, the control unit's write
address table, the string localparam of `dsp_multiply`, the SDRAM
controller's idle counter pattern); the testbench document lists all 21.

```
make four-state
```

It passed in 2 min 51 s of wall time beside other runs. The reset ended at
14.142 µs, and every output was known at the end of the reset and stayed
known to 150 µs, with the values of the table above. The planted fault (the
control unit's test register left unknown at reset) was caught:

```
python3 tests/gate/four_state.py --plant --build build/gate/four-plant
four_state: planted fault caught
1 passed, 0 failed
```

## Run on the RTL of commit bdb1d26

The run was repeated on the RTL of commit bdb1d26, the RTL that full-size run
23 placed, with the same runner and the same 21 rewrites.

```
make four-state
python3 tests/gate/four_state.py --plant --build build/gate/four-plant
```

It passed in 138 s of wall time beside other runs
(`PASS four_state (21 outputs known from 14.142 us)`), with the values of the
table above, and the planted fault was caught (`four_state: planted fault
caught`). The SDRAM output stage's chip select, DQM and enable registers are
preset with the pin reset copies, so the SDRAM pins are known from the same
time as before.

## Release on commit 7288beb

The four-state step of `make release` on commit 7288beb failed at once.
Icarus 13 aborted on the new read queue (`failed assertion
base_index.size()+1 == net->packed_dimensions()` at a member select of an
element of the two heads' struct array). Commit b13c288 adds three rewrites
for the two heads to `tests/gate/four_state.py`. The run then reached the new
select copy assertion of the blender, which compared `slope_pending`, a flag
without reset that stays unknown until the first row job, with its copy,
which is known. The assertion now leaves out cycles with an unknown flag,
because the job registers load in neither case. On commit b13c288:

```
    PASS four_state (21 outputs known from 14.142 us)
four_state: simulation took 149 s of wall time, 150 s in all
1 passed, 0 failed
```

The edits keep every source line in place, so the synthesized netlist of
commit b13c288 has the same hash as that of the release.

## Release on commit c448786

The four-state step of `make release` from a clean checkout on commit
c448786, with the rewrites of commit b13c288, passed in 2.1 min:

```
    PASS four_state (21 outputs known from 14.142 us)
four_state: simulation took 124 s of wall time, 125 s in all
1 passed, 0 failed
```
