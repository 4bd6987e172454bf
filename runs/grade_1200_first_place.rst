First placement of the 1.2 GHz grade
====================================

The grade is release 1.1's RTL (``make eco-source``) synthesized and laid out afresh at a core period of 833 ps with the tuple and match budgets of 542 and 373 ps (``make GRADE=1200 final``, settings in ``flow/grade_1200.mk``). Four layouts were made before the grade's flow was settled. Each took about ten minutes from synthesis to GDS on eight threads.

Synthesis
---------

Synthesis at 833 ps gives 13,591 cells (4,277 registers, 16,325.1 um2), against 13,545 cells (16,321.5 um2) for release 1.1's RTL at 938 ps, 46 cells and 0.3% more. Its own estimate of the layout misses 833 ps by 15 ps on the ``s_tuple_tready`` output, the same path that it names at 938 ps (3 ps short there). Sign-off's size check counts 13,550 cells of the 34,000 planned.

Placement
---------

Placement (ideal clocks, estimated wires, SS) has no failing setup endpoint in any group. The worst paths by group, from ``build/hj_slice_1200/place/reports`` of the layout with the released pins:

========================= ============================================== ============
Group                     Worst endpoint                                 Slack
========================= ============================================== ============
clk                       ``u_chain_bank7.u_ram/ce_in``                  +65.8 ps
clk, second               ``u_probe.fetch_row_plus[4]``                  +71.9 ps
pclk                      ``u_regs.mask[151]``                           +2,202.5 ps
path delay (crossings)    ``u_regs.u_request_sync.stage1``               +642.7 ps
tuple input               ``s_tuple_tvalid`` and data                    +77.3 ps
tuple output              ``s_tuple_tready``                             +112.3 ps
match input               ``m_match_tready``                             +229.0 ps
match output              ``m_match_*``                                  +183.1 ps
========================= ============================================== ============

The worst path runs from a descriptor register file's read data (239.8 ps of clock to output, derated) through the chain-bank select logic to the chip enable of a chain bank, which has 50 ps of setup. Hold before repair is -6.4 ps at worst, on ideal clocks. The clock trees then cost about 50 ps of this slack: setup at SS read +12.7 ps after the trees and their repair, +12.7 ps at global route and +12.8 ps after repair there, with hold at +35.6 ps (SS) and +15.0 ps (FF) and no slew or capacitance violation.

Layouts
-------

================= =============================== ============= ============= ================================
Layout            Change                          Setup, route  Router DRC    Result
================= =============================== ============= ============= ================================
1                 pins from the pin placer        +22.6 ps      0             not pin-compatible
2                 pins copied from the release    +16.0 ps      64            14 shorts, extraction refused
3                 M5 keepout at register files    +12.8 ps      1             1 V5 cut spacing at sign-off
4                 further ECO routing rounds      +12.8 ps      1, then 0     used
================= =============================== ============= ============= ================================

Setup is the flow's figure at SS after repair at global route.

Layout 1 let the pin placer place the pins, as the releases do. For the grade's netlist it placed 456 of the 483 signal pins elsewhere than in release 1.1, so ``flow/pins.tcl`` now copies every signal pin shape for shape from the released floorplan when ``PIN_SOURCE_DEF`` names it (the grade's settings do), and fails unless every pin of the design is copied.

Layout 2, with the released pins, left 64 violations after detailed routing, and the ECO stage stopped on them, since extraction refuses a layout with shorts (``RCX-0577``, 14 nets touching others). They lay along the pin edges of the descriptor register files, 23 of them on one net (``net912``, the buffered write mask of ``u_desc_bank0``, twelve adjacent pins). The router had reached those pins from M5 tracks over the macro, 44 and 92 nm inside its edge, and dropped vias and M4 patches beside the macro's M4 supply stripes, which end 48 nm inside the pin edge. A second detailed route and a reroute of the 28 nets, also with them routed first, left 49 violations in the same places (``DRT-9984``: violations at pins and supply wires do not move). With an M5 obstruction over a 0.2 um strip ending 30 nm short of the pins of each register file, the same reroute left one. The floorplan now draws that keepout where ``REGFILE_PIN_KEEPOUT`` is above 0 (0.2 um in the grade, 0 in the releases, which routed those pins cleanly).

Layout 3, with the keepout, left one violation after detailed routing and one after the ECO stage's reroute of 114 nets: a V5 cut spacing on ``_06192_``, a write-data net of bucket banks 6 and 7 that crosses bucket bank 5 (``DRT-9984``: knots over ``u_bucket_bank5``). Sign-off's routing check failed on it (``rules/Lef58CutSpacingTable/V5: _06192_ at 161.820 22.448 um``); every other check that had finished passed, the frozen check among them. Routed alone and first, the net cleared. The ECO stage now routes any net still in violation again, ahead of all others, for up to ``ECO_ROUTE_ROUNDS`` (2) more rounds; the releases end their first round with none, so the rounds do not run there.

Layout 4 cleared after one such round (``eco: round 1, 0 nets, 0 violations after detailed routing``). Its final database reads +19.0 ps of setup at SS and +12.9 ps of hold at FF in the flow's extraction.

Not done
--------

Sign-off's static drop needs routed nets (on the placed layout it stopped with "extraction found no routed net"), so the drop with the scaled SRAM power was first measured on layout 3 (run record Static drop of the 1.2 GHz grade).
