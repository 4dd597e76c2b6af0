R22 and R23: first full sign-off on an ECO route, and diodes on the guides
=========================================================================

Run R22 takes run R20's bounded route (commit ``2a3e014``) through the ECO stage of commit ``4b2c588`` (one congestion iteration at the start of the incremental global route, routing pass stopped after twelve passes, no diodes on a route with violations), then the diode stage, final, views and ``make signoff`` with ``--record``. The earlier stages were not run again. The run was made from a second checkout outside the project's folder, so the lock check reported N/A; the lock was compared by ``make bench`` on the same limits. Logs are not committed.

ECO stage:

- 887 cells added, 6,765 nets to route again, 2,389 routed globally: 709.4 mm of global wire for 439.2 mm of half-perimeter, 3 nets over three times their half-perimeter and 200 um. Detailed wire of those nets: 579.4 mm, none over twice its global length and 200 um.
- Routing passes: 102,985, 35,448, 31,089, 14,829, 8,876, 6,437, 4,885, 4,023, 3,377, 3,002, 1,420 and 1,004 violations.
- 3,949 nets break the antenna ratio; the diode stage added no diodes, because the route has violations.
- The stage's own extraction reads -2.495 ns at ss (TNS -189.3 ns), hold +0.175 ns at ss and +0.039 ns at ff, 679 slew and 180 capacitance violators. The ECO's repair had estimated about -0.6 ns; the cause of the difference (slews up to 3.8 ns on repaired nets of the stage sequencer) is not yet found.

``make signoff``: the floorplan check, clock report, reset simulation and scan shift through all eight chains of the final netlist passed (7,808 bits a chain, no mismatch). ``signoff run --record`` ended SIGNOFF FAIL, 19 checks passed; rtl failed; routing, antenna, drc, lvs, slack, clocks, electrical and goals open. Figures: setup -3.119 ns at ss (727 of 36,107 endpoints, worst ``u_rs_decoder.u_solver/g_state[62].psi_below[3]``), hold +0.017 ns, 3,949 antenna nets, LVS 65 shorts and 704 touches at a 1 KB SRAM's edge, DRC markers m1.2 133, m2.2 60, m1.7 7, m2.7 7, ct.2 5, m1.1 4 (of those listed), m2.1 5, m3.2 5, m4.2 2. It wrote ``runs/signoff.csv`` (17 figures), which later runs are compared with.

Run R23 (commit ``c1984d4``): diodes on the guides in the global-route stage, one iteration, no ratio margin, no jumpers. A probe on R20's global route gave 12,223 diodes for 4,459 violating nets in 8 minutes and left 626 on the guides. The stage then ran on R20's clock-tree database; its bounded detailed route left 7,471 violations (passes: 207,368, 131,194, 123,996, 35,630, 13,791, 7,471) and 1,717 nets with antenna violations, against 8,023 and 3,926 on R20's. Its extraction, ECO and sign-off have not run.
