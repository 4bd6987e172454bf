Hand-off views read back
========================

``make views`` writes the views that chip integration takes into ``build/hj_slice/views/``, all
from the final routed database and its DEF, and ``make views-readback`` reads each view once with
the tool that takes it. This run used the final database whose tracked inputs match commit
65e064d (``hj_slice.odb`` sha256 2d34f6d0), which the manifest finds by matching the inputs that
every stage recorded. With four threads the views took 71 s and the read-back about three
minutes.

Views
-----

================================ ================================================ ====================================
File                             Contents                                         Written by
================================ ================================================ ====================================
hj_slice.gds                     the final stage's GDS, merged with the kit's     copy, checked by check_gds_layers.py
                                 cells
hj_slice.lef                     abstract of the block                            the router's write_abstract_lef,
                                                                                  finished by views_lef.py
hj_slice_{ss,tt,ff}_{func,       one timing model for each corner and mode        write_timing_model, one router
shift}.lib                                                                        session each
hj_slice.v                       netlist for timing and equivalence, without      the router's write_verilog
                                 taps and fill (17,909 instances)
hj_slice.lvs.v                   netlist for LVS, all 479,825 instances with      the router's write_verilog
                                 VDD and VSS
hj_slice_{ss,tt,ff}.spef         parasitics, the same for every corner            OpenROAD's extract_parasitics
hj_slice.{func,shift}.sdc        constraints of each mode as plain commands       views_sdc.tcl, from the project's SDC
hj_slice.odb, hj_slice.def       routed database                                  copies
manifest.json                    commit, command and sha256 of each file          views_manifest.py
================================ ================================================ ====================================

The abstract blocks M1 to M7 over the whole die, so integration routes nothing over the block
below M8, and M8 and M9 are free above it. Each signal pin keeps its routed shape (358 pins on M4
at the west and east edges, 125 on M5 at the south edge) inside an opening of the layer's widest
spacing, 72 nm on M4 to M7, because routers take the obstruction as wide metal. With openings of
the minimum spacing (24 nm) the detailed router found no access point on the first pin
(DRT-0073). VDD and VSS are the five M7 straps of each net on which the feed points lie (20 VDD
and 15 VSS points, computed on the final DEF by scripts/power_sources.tcl), so the chip's grid
lands where the block's drop was analysed. The other 32 straps of each net lie under the M7
obstruction. The macro has ORIGIN 0 0, SIZE 217.89 BY 156.87 and SYMMETRY X Y.

Each model was written in a session that loaded only its corner's cell Liberty and the macros'
typical views, from a run-time copy of the mode's SDC without set_driving_cell. The func models
carry no arcs for the scan inputs, and the shift models carry arcs for all 16. The setup and hold
arcs have the block's derates folded in, while the delay arcs from the clock do not, so a top that
applies the block's 0.95 and 1.05 cell and net derates reads the block's own clock-to-output
times. The minimum period of ``clk`` in the model is 830.0 ps at SS, 673.4 ps at TT and 589.3 ps
at FF, which is the period less the router's register-to-register setup slack.

The parasitics come from OpenROAD, because the router's own extraction gives 38.489 pF over all
nets, 7.1% more than sign-off's 35.945 pF, with only 372 of 19,452 nets within 1%.
``extract_parasitics`` in OpenROAD on the final DEF, with the kit's LEF, the platform's
rcx_patterns.rules and the cut resistances of setRC.tcl (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6), gives the SPEF of ``signoff run --only parasitics`` on the same DEF byte for byte, but
for its date line. That sign-off run passed its three items. ASAP7 has one rule set, so the three
corner files differ only in that date line.

The integration SDC names every collection and value and reads nothing from /opt/signoff. Each
port delay names its clock (``-clock clk`` or ``-clock pclk``), and a comment above the budgets
says that they count from the clock's mean arrival at the block's registers. With a sharp edge at
the pin that arrival follows ``clk`` by 165.4, 125.1 and 103.0 ps and ``pclk`` by 76.1, 58.5 and
48.8 ps at SS, TT and FF. Every exception keeps the reason that the project's SDC gives it.

What was read
-------------

================================ ====================================== ==========================================
View                             Read by                                Result
================================ ====================================== ==========================================
LEF, TT func Liberty             OpenROAD, with the kit's nine-metal    a BLOCK of 217.890 x 156.870 um, 483 signal
                                 technology LEF, as the one instance    and 2 supply pins, each with a Liberty pin
                                 of a wrapper
LEF supply pins                  pdngen in that wrapper, M8 rails of    20 VDD and 15 VSS vias, one at each feed
                                 0.8 um every 40 um over the feed rows  point
LEF signal pins                  global and detailed routing from the   483 of 483 nets routed, 0 violations
                                 wrapper's pins
LEF pins                         against the DEF's pins                 485 of 485 equal in direction, layer and
                                                                        shape, 10 of 74 supply shapes kept
Netlist and SS SPEF              sta                                    linked, 143 drivers unannotated, all
                                                                        without loads
Netlist and each SPEF with the   sta, each corner and mode              see below
integration SDC
Six Liberty models               sta, as the one cell of the wrapper    port arcs in the table below
LVS netlist                      OpenROAD, against the cells' LEF       479,825 instances, as in the DEF, every
                                                                        supply pin on VDD or VSS
GDS                              KLayout (check_gds_layers.py)          no shape on V7, M8, V8, M9 or V9
================================ ====================================== ==========================================

The 143 unannotated drivers are 84 carry outputs of adders, 52 unused macro outputs
(``u_desc_bank.u_ram`` and ``u_ovf_next.u_ram``), two repair buffers that drive nothing and the
five unread inputs ``apb_paddr[1:0]`` and ``apb_pprot[2:0]``.

Register-to-register slack agrees between the timer and the router except for hold in shift:

====== ===== ============== ============== ============== ==============
Corner Mode  Router setup   sta setup      Router hold    sta hold
====== ===== ============== ============== ============== ==============
SS     func  108.0 ps       112.7 ps       23.2 ps        23.2 ps
SS     shift 9089.6 ps      9089.8 ps      23.2 ps        38.9 ps
TT     func  264.6 ps       265.4 ps       16.4 ps        16.4 ps
TT     shift 9305.9 ps      9306.4 ps      16.4 ps        23.4 ps
FF     func  348.7 ps       349.5 ps       10.8 ps        10.8 ps
FF     shift 9410.7 ps      9411.5 ps      10.8 ps        13.7 ps
====== ===== ============== ============== ============== ==============

The setup gap of up to 4.7 ps is the two timers' delay calculation on the same parasitics. In
shift, sta with the kit's clock gate Liberty passes no rising edge through the 20 clock gates that
scan_en holds open, and leaves the registers behind them untimed: at SS it finds a hold path to
4,474 register data pins, where the router finds 10,122.

Port arcs
---------

The block's figures come from the router on the routed database with the SPEF, the model's from
sta on the wrapper, both under the integration SDC without set_driving_cell, so with no input
slew and a 4 fF load. Setup and hold are the largest requirement at the block's clock pin over the
ports of the row, without the SDC's uncertainty. Clock to output is the latest late and the
earliest early arrival at the ports. The functional ports are given in func and the scan ports in
shift. The functional ports read the same in shift, within 0.1 ps.

=================== =============== ======= ======= ======= ======= ======= =======
Ports               Check           SS lib  SS blk  TT lib  TT blk  FF lib  FF blk
=================== =============== ======= ======= ======= ======= ======= =======
s_tuple_* inputs    setup           68.4    68.4    38.4    38.4    25.1    25.1
(66)                hold            78.1    78.1    69.7    69.7    64.5    64.5
s_tuple_tready      late            332.3   332.0   240.0   239.7   188.8   188.5
                    early           277.7   277.8   204.7   204.7   161.9   162.0
m_match_tready      setup           129.6   129.6   81.4    81.4    55.2    55.2
                    hold            109.2   109.2   85.5    85.5    73.7    73.7
m_match_* outputs   late            383.9   383.6   277.3   277.0   218.2   217.9
(290)               early           247.0   247.0   182.4   182.4   145.6   145.6
apb_* inputs (49)   setup           499.0   499.0   353.0   353.0   271.4   271.4
                    hold            29.7    29.7    26.5    26.5    24.3    24.3
apb_* outputs (34)  late            280.1   279.6   196.3   196.2   150.9   150.8
                    early           169.2   169.2   122.8   122.9   95.8    95.8
scan_in (16)        setup           48.1    48.1    28.4    28.4    18.6    18.6
                    hold            125.6   125.6   93.7    93.7    78.8    78.8
scan_out (16)       late            458.2   457.7   349.4   348.9   286.4   286.0
                    early           158.7   158.7   115.5   115.5   90.5    90.5
=================== =============== ======= ======= ======= ======= ======= =======

All values are in ps. Over the 5,496 port checks that both sides time, the widest slack gap
outside the resets is 0.56 ps (``scan_out[13]``, late, SS). The 276 checks that neither side
times are those of the unread inputs, of ``scan_en``, of the scan ports in func and the hold of
the two resets. No check is timed on one side only. The differences and their causes:

- Late clock to output reads up to 0.6 ps later in the model, from the interpolation of its load
  axis, whose points around 4 fF are 2.88 and 11.52 fF.
- ``rst_n`` and ``presetn`` get 148.7 ps and 67.3 ps more slack from the model at SS (111.5 and
  51.8 at TT, 91.1 and 43.3 at FF). The block bounds each reset wire by set_max_delay with
  -ignore_clock_latency, and the model turns that bound into a setup arc at the clock pin, which
  credits the early clock arrival at the synchronizer's first stage (148.7 ps at
  ``u_core_reset_sync.stage1`` at SS). The model's setup arc of ``rst_n`` is -125.1 ps at SS.
- The func models carry clock-to-output arcs for ``scan_out``, which the func SDC declares false:
  write_timing_model leaves out exceptions with -to, and the router warns of it. The same SDC on the wrapper cuts
  those arcs, so a top must carry that false path in func.
- Under the integration SDC alone the block fails at its ports (setup -59.3 ps on the outputs and
  hold -138.1 ps on the inputs at SS in sta), because each budget then counts from the clock pin
  rather than from the registers' mean arrival. Under the project's SDC the router reads 50.8 ps
  of setup and 23.2 ps of hold at SS.

Unchecked
---------

No chip GDS with the block went through DRC or LVS, and the wrapper was routed by OpenROAD's
router alone. The models were compared at no input slew and a 4 fF load only. They carry no power
tables, and their area (17,026 um2) is that of the cells, not the die's 34,180 um2. Neither the
abstract nor the kit's cell LEFs carry antenna figures, so nets into the block are not checked for
antennas at the top. A mirrored copy of the block and flat timing of a top with the block's
netlist and SPEF were not tried.
