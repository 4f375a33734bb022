# Biak-SLU

Biak-SLU is the segment load unit of the server processor's out-of-order
vector core. It executes RISC-V unit-stride segment loads (2 to 8 fields,
8- to 64-bit elements, 512-bit registers) from whole 64-byte L1D lines: a
sequencer requests the lines, they return out of order into a 128-line
buffer, a gather crossbar builds whole register words from each line and
the one before it, and a 64-register staging buffer writes the destination
registers with byte enables. It is one flat ASAP7 block, `biak_slu`, at
850 MHz at the slow corner, with 16 two-port macros.

The design is not signed off. No layout exists yet.

## Targets

| Target | Limit | Measured | Run and commit |
|---|---|---|---|
| Clock, setup at SS | 1,176 ps, 35 ps uncertainty, 5% OCV | not measured | |
| Hold at SS and FF | 8 ps uncertainty | not measured | |
| Port budgets | issue 590 ps, line return 530 ps, register-file write 470 ps, L1D request 530 ps | constrained, not timed | |
| Line return to staging write | at most 8 cycles | 5 by construction, not measured | |
| Squash of younger lines | one cycle | not measured | |
| Throughput | `kib_cycles * slices <= 64` | not measured | |
| SLVT share | at most 32% of cells | not measured | |
| Idle power | at most 15% of full-load power | not measured | |
| Static IR drop | at most 3% per rail | not measured | |
| Utilization, aspect | 47% at 1.6:1 | not measured | |

## Status

Open: everything from synthesis onwards. The specification, interface
specification and design review table are in `doc/`.

## Using the repository

Tools needed: OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog, Python 3, and the
`signoff` command, which is the project's sign-off. `make` builds every
result from the committed files into `build/`.

| Command | What it does |
|---|---|
| `make ci` | the CI tests: sign-off function checks, model tests, flow through global placement |
| `make model` | the Murphi protocol models (needs `rumur`) |
| `make place` | synthesis, floorplan and placement |

The test command that CI runs is `make ci`.
