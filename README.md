# Shrew-GCD

Shrew-GCD is the hard-decision decoder of a generalized concatenated BCH/Reed-Solomon code for 2 KB flash sectors, for sky130hd at 83.3 MHz. A sector is 128 rows of 152 bits. Every row is a shortened binary BCH word over GF(2^8), corrected at t = 2 while the sector streams in, and three Reed-Solomon outer codes on the rows' higher syndromes let failed rows be decoded again at t = 3, 4 and 5. The block takes one 32-bit word per `ch_clk` cycle (50 MHz) from the channel data path and hands the corrected payload and a status word to the host DMA on `core_clk` (83.3 MHz). It holds six 512 x 32 sector-buffer SRAMs and two 1024 x 8 syndrome-store SRAMs.

![Placed design](doc/layout.png)

Cell and macro outlines of the trial placement (run R8), drawn by `scripts/layout_picture.py` through `make picture`. The six sector-buffer banks stand in a north and a south row, the two syndrome stores in the central band, and the keep-out at the northwest corner.

## Status

This is the trial netlist of revision A: the specification, reference model, full RTL, testbench, constraints and the flow through placement. Nothing is routed and nothing is signed off. Testbench figures come from commit `19d11c1` (run R6) and placement figures from commit `fdfb932` (run R8), both recorded in `runs/`.

| Target (requirements) | Measured | Run | Met |
|---|---|---|---|
| `core_clk` 83.3 MHz at ss, 1.60 V, 100 C, with OCV | worst setup slack -2.57 ns after placement (RS solver), TNS -158.7 ns, no timing repair yet | R8 | no |
| placed worst slack within 5% of the period (-0.6 ns) | -2.57 ns: RS solver -2.57, stage sequencer -2.55, flip syndrome -1.46, every other unit positive | R8 | no |
| engine loop positive after placement (DR-12) | iBM solver +2.44 ns | R8 | yes, placed |
| `ch_clk` 50 MHz | worst setup slack +8.50 ns after placement | R8 | yes, placed |
| SRAM read paths and output loads (DR-13) | read capture +0.19 ns, largest output load 25.2 fF of 27.6 fF | R8 | yes, placed |
| hold at ff, shift mode at 20 MHz | not yet timed (no clock tree); hold with ideal clocks at ss +0.60 ns | R8 | open |
| full scan with clock gates on the row engines and the RS decoder | 8 chains, 13,622 scan flops (641 on `ch_clk`, 1,854 to 1,855 on each `core_clk` chain), none ending on a synchronizer's first stage | R8 | yes |
| outline 1.5:1, starting utilization 42% | 3,329.5 x 2,219.5 um, 41.90% | R8 | yes |
| keep-out, one eighth of the height at the northwest corner | 277.4 um square, empty | R8 | yes |
| pin edges | every pin on its edge, none in the east 3% on north and south | R8 | yes |
| signals on met1 to met4, grid on met4 and met5 | flow settings, no pin above met4 | R8 | yes, unrouted |
| static IR drop 3% per rail | not run | | open |
| one input word per `ch_clk` cycle | `in_words_per_cycle` 1.0 | R6 | yes |
| stage 1 within 960 cycles (1,920 with one engine) | 664, an upper bound from the ports | R6 | yes |
| later stage with up to 48 failed rows within 500 cycles (1,000 with one engine) | 665 | R6 | scaled limit yes, locked limit no |
| cut-through start within 12 cycles | 10 | R6 | yes |
| about 36,000 cells (size check: at most 108,000 without buffers) | 75,174 after synthesis in the flow | R7 | size check yes, plan no |
| revision B | not started | | open |

The row engine count is 1. At the first synthesis, counted unit by unit with Yosys and ABC, the design was about 65,200 cells with one engine, 73,500 with two and 81,800 with three, so one engine came nearest the planned 36,000 cells and the stage limits scale by 2 to 1,920 and 1,000 cycles. The specification's locked limit for a later stage is the two-engine 500 cycles, so that goal is listed in `signoff/pending` with its reason.

In the flow's synthesis of run R8 (ABC speed script) the units count: RS decoder about 39,200 (solver 21,213, search 9,459, fold 7,517), stage sequencer about 17,700 (with the A2 and A3 check of 5,936 and two row tables of 2,605), row engine about 10,500, output port about 3,600, bank switch 1,378, syndrome generator 646, and the input port and top level about 2,000. That is 75,174 cells, about twice the plan, mostly in the RS decoder.

Closed:
- the specification (`doc/plan.rst`, `doc/interface.rst`) and the design review table, DR-1 to DR-17
- the reference model and its vectors, including the stage-1 checks of A2 and A3 (DR-15) and the solver's lost-term rule (DR-17)
- the full RTL, all twelve testbench runs, and the mutant check (3 survivors over all modules and 5 in control logic at `fdfb932`, listed in run R8)
- the input FIFO's reset handshake (DR-16), with its unit test under a metastability model and the reset-domain check on the netlist
- the floorplan, power grid, placement and scan chains with every floorplan target met, and `signoff run --early` on the placed database

Open:
- Timing. The placed worst slack is -2.57 ns against the -0.6 ns target: the RS solver's operand selects cross the decoder before a GF multiply, the new-sector strobe reaches the sequencer's row tables through five repeaters, and the flip syndrome unit's table select goes through a six-level buffer tree. Run R8 names the fix for each. `repair_timing` has not run.
- Size. The design is about twice the planned 36,000 cells, mostly in the RS decoder's 64-lane arrays, though it passes the size check. The placer's routability estimate is 1.29.
- `scan_en` is unbuffered at placement (8.45 ns slew), and the repair stage takes about 40 minutes on one thread (run R7).
- Mutant survivors (run R8). Of the six analysed in run R6, three change only cycle counts, two cannot be observed at the ports, and one (`context_redecoded`) needs a cut-through sector whose only root row has already left. That late-miscorrection path has no testbench vector, and the plan now states the rule for it. Two new survivors (a row table's state without reset, and the prefetch's `known` condition inverted) have not been analysed.
- At a 6:1 clock ratio the FIFO handshake can give one spurious abort during reconnection (9 of 40 seeds, no data lost). It cannot occur at 20 ns and 12 ns by a timing estimate, which is not proven.
- `later_stage_cycles` and `stage1_cycles` are measured from the ports, as a mean per stage and an upper bound, because stage ends cannot be seen there.
- Routing, clock trees, hold, the shift mode, power and IR drop, DRC and LVS, the hand-off views and revision B.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `shrew_gcd` |
| `tb/` | self-checking top-level testbench, and the input FIFO's unit testbench |
| `model/` | Python reference model and the generator of `tests/cases/` |
| `tests/` | test vectors written by the model (generated, not edited by hand), and the FIFO test's make file |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, shared `common.sdc`) |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | SRAM view copies, the floorplan check, the reset-domain check, the placed timing report and the layout picture |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `doc/` | plan (specification), interface, design review, integration notes |
| `runs/` | table of runs and their records |

## Tools

The project needs the `signoff` command installed on the machine, OpenROAD-flow-scripts in `$FLOW_HOME` with the sky130hd platform and the sky130A PDK in `$PDK_ROOT` (with `sky130_sram_macros`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, then side by side the function checks (lock, design record, testbench and mutants through `signoff`, and the FIFO unit test) and the flow through placement with the reset-domain check, the floorplan check, the placed timing report and `signoff run --early` |
| `make model-test` | unit tests of the reference model |
| `make cases` | regenerates `tests/cases/` |
| `make bench` | `signoff run signoff/shrew_gcd.toml --only lock,design,bench,mutants` |
| `make fifo-test` | the input FIFO's reset handshake test, at four clock ratios |
| `make place` | synthesis, scan, floorplan, power grid, global placement, and repair with legalization into `build/flow/` |
| `make check-resets` | every register is reset only from its own domain's reset pin (synthesized netlist) |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make timing-report` | setup slack by unit, SRAM read paths and SRAM output loads on the placed design |
| `make picture` | the layout picture `doc/layout.png` |
