# landshut-ldi raster engine

The raster engine is the FPGA image of a direct imager for PCBs and fan-out
panels. It runs on an LFE5U-85F, speed grade 8, in the CABGA381 package. The
host streams each exposure stripe, 4,096 pixels wide at one bit per pixel,
over two gigabit RGMII links. Two 32-bit SDR SDRAM channels double-buffer the
stripes. The engine fits a piecewise-affine map to up to 1,024 fiducials on a
grid of up to 20 by 20 zones, blends it across the zone seams, remaps every
output pixel through it in sixteen lanes at 120 MHz, and sends 1.92 Gpix/s to
the modulator board over an LVDS link.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, arithmetic, timing and failure rules |
| doc/interface.rst | registers, ports and the outcome where requests meet |
| doc/design.rst | units and internal buses |
| doc/pins.rst | pin and bank plan |
| doc/clocks.rst | clock and reset plan |
| doc/floorplan.rst | floorplan and full-size place-and-route results |
| doc/sdram.rst | SDRAM channel and its interface timing budget |
| doc/model.rst | reference model, case files and acceptance metrics |
| doc/protocol_models.rst | Murphi models of the stripe protocol and the cache ring |
| doc/testbench.rst | board models and the top-level testbench |
| doc/design_review.rst | review findings and the tests that cover them |
| runs/ | run records |

## Building and testing

You need yosys with `read_slang`, nextpnr-ecp5 and the Trellis database,
ecppack, Verilator 5, Icarus Verilog, Python 3.11 with numpy, and for the
protocol models the rumur package. `.ci/run` installs whatever is missing and
then runs the test command:

    make ci

That lints the RTL, checks the pin plan against the device database, runs
every unit suite and the short top-level cases, synthesizes the whole design,
packs it for the device and runs the planted-fault table.

| Target | What it runs |
|---|---|
| `make ci` | the CI checks above |
| `make test` | every unit suite and the top-level CI cases |
| `make synth`, `make pack` | synthesis and packing of the whole design |
| `make pnr` | full-size place and route on seeds 1 to 4 side by side |
| `make bit` | the bitstream of the committed seed |
| `make model` | the Murphi protocol models |
| `make accept` | the reference model's full-size acceptance runs |
| `make release` | every full-size run of a release from a clean checkout |

## Status
