# Shrew-GCD

Shrew-GCD is the hard-decision decoder of a generalized concatenated BCH/Reed-Solomon code for 2 KB flash sectors, for sky130hd at 83.3 MHz. A sector is 128 rows of 152 bits. Every row is a shortened binary BCH word over GF(2^8), corrected at t = 2 while the sector streams in, and three Reed-Solomon outer codes on the rows' higher syndromes let failed rows be decoded again at t = 3, 4 and 5. The block takes one 32-bit word per `ch_clk` cycle (50 MHz) from the channel data path and hands the corrected payload and a status word to the host DMA on `core_clk` (83.3 MHz). It holds six 512 x 32 sector-buffer SRAMs and two 1024 x 8 syndrome-store SRAMs.

![Placed design](doc/layout.png)

Cell and macro outlines of the trial placement (run R4), drawn by `scripts/layout_picture.py` through `make picture`. The six sector-buffer banks stand in a north and a south row, the two syndrome stores in the central band, and the keep-out at the northwest corner.

## Status

This is the trial netlist of revision A: the specification, reference model, full RTL, testbench, constraints and the flow through global placement. Nothing is routed and nothing is signed off. Testbench figures come from commit `39d74f5` (run R3), placement figures from run R4 on the same RTL but one sequencer edit, both recorded in `runs/`.

| Target (requirements) | Measured | Run | Met |
|---|---|---|---|
| `core_clk` 83.3 MHz at ss, 1.60 V, 100 C, with OCV | worst setup slack -9.20 ns after placement, no timing repair yet | R4 | no |
| `ch_clk` 50 MHz | worst setup slack +7.55 ns after placement | R4 | yes, placed |
| input delay 8.0 ns on `ch_clk` | `in_valid` to `in_ready` register +8.32 ns | R4 | yes, placed |
| output delays 5.4 ns (data) and 6.6 ns (status) | constrained, not yet reported separately | | open |
| hold at ff, shift mode at 20 MHz | not yet timed (no clock tree) | | open |
| full scan with clock gates on the row engines and the RS decoder | 8 chains, 10,912 scan flops (624 on `ch_clk`, 1,469 to 1,470 on each `core_clk` chain), clock gates in the RTL | R4 | yes |
| outline 1.5:1, starting utilization 42% | 3,297 x 2,198 um (1.5001:1), 41.93% | R4 | yes |
| keep-out, one eighth of the height at the northwest corner | 274.7 um square, empty | R4 | yes |
| pin edges | every pin on its edge, none in the east 3% on north and south | R4 | yes |
| signals on met1 to met4, grid on met4 and met5 | flow settings, no pin above met4 | R4 | yes, unrouted |
| static IR drop 3% per rail | not run | | open |
| one input word per `ch_clk` cycle | `in_words_per_cycle` 1.0 | R3 | yes |
| stage 1 within 960 cycles (1,920 with one engine) | 502, an upper bound from the ports | R3 | yes |
| later stage with up to 48 failed rows within 500 cycles (1,000 with one engine) | 673 | R3 | scaled limit yes, locked limit no |
| cut-through start within 12 cycles | 8 | R3 | yes |
| about 36,000 cells | 107,383 after synthesis in the flow | R4 | no |
| revision B | not started | | open |

The row engine count is 1. Counted unit by unit (Yosys with ABC, after the RS decoder's rework), the design is about 65,200 cells with one engine, 73,500 with two and 81,800 with three: RS decoder 37,107, row engine 8,278 each, stage sequencer 11,846, output port 3,498, input port 1,981, bank switch 1,772, syndrome generator 743. One engine comes nearest the planned 36,000 cells, so the stage limits scale by 2 to 1,920 and 1,000 cycles. The specification's locked limit for a later stage is the two-engine 500 cycles, so that goal is listed as open in `signoff/pending` with its reason.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the design review table, the reference model and its vectors, the full RTL, all twelve testbench runs on the RTL and on the RTL as Yosys reads it, the mutant check (26 of 30 and 14 of 20 needed, passed with 4 and 6 survivors), the floorplan, power grid, placement and scan chains with every floorplan target met, and `signoff run --early` on the placed database.

Open:
- Timing. The RS decoder's search and solver and the stage sequencer have paths of 17 to 20 ns that need pipeline registers, and the row engine, correction writer and output port paths are 2 to 3 ns long. The engine loop (DR-12) is still 1.6 ns negative.
- Size. The RS decoder is about four times its planned 9,000 cells, and the placer reports a routability estimate of 1.26, mostly from its 64-lane arrays.
- The mutant survivors listed in run R2 need better tests. The stall case now runs profiles with odd r values, and the two mutants of the RS solver's parity register still survive it.
- `later_stage_cycles` and `stage1_cycles` are measured from the ports, as a mean per stage and an upper bound, because stage ends cannot be seen there.
- Routing, clock trees, hold, the shift mode, power and IR drop, DRC and LVS, the hand-off views and revision B.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `shrew_gcd` |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/cases/` | test vectors written by the model (generated, not edited by hand) |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, shared `common.sdc`) |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | SRAM view copies and the floorplan check |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan (specification), interface, design review |
| `runs/` | table of runs and their records |

## Tools

The project needs the `signoff` command installed on the machine, OpenROAD-flow-scripts in `$FLOW_HOME` with the sky130hd platform and the sky130A PDK in `$PDK_ROOT` (with `sky130_sram_macros`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, lock, design record, testbench and mutants through `signoff`, the flow through global placement, the floorplan check and `signoff run --early` on the placed database |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` |
| `make bench` | `signoff run signoff/shrew_gcd.toml --only lock,design,bench,mutants` |
| `make place` | synthesis, scan, floorplan, power grid and global placement into `build/flow/` |
| `make check-floorplan` | floorplan and scan targets on the placed design |
