Hand-off views read back
========================

``make views`` writes the views that chip integration takes into ``build/hj_slice/views/``, all
from the final routed database and its DEF, and ``make views-readback`` reads each view once with
the tool that takes it. The views here were written by ``make signoff`` on a clean checkout of
commit adc0ff8, the release build (run record Whole sign-off of release 1.0), and the manifest
names that commit for the database. The read-back took 3.7 minutes with four threads.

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
                                 taps and fill
hj_slice.lvs.v                   netlist for LVS, all 480,377 instances with      the router's write_verilog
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
times.

The parasitics come from OpenROAD, because the router's own extraction gives 39.288 pF over all
nets, 7.0% more than OpenROAD's 36.706 pF, with only 385 of 19,042 nets within 1%.
``extract_parasitics`` in OpenROAD on the final DEF, with the kit's LEF, the platform's
rcx_patterns.rules and the cut resistances of setRC.tcl (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
8.2 on V6), gave the SPEF of ``signoff run --only parasitics`` on the same DEF byte for byte, but for its
date line, on the database of the first read-back (commit 65e064d). That was not repeated on the
release build. ASAP7 has one rule set, so the three corner files differ only in that date line.

The integration SDC names every collection and value and reads nothing from /opt/signoff. Each
port delay names its clock and, with ``-reference_pin``, the clock pin of the register that stands
for the clock's mean arrival at the block's registers at every corner, the pin that sign-off's own
budgets count from on this layout (``u_pack.g_slot[2].entry[47]$_DFF_P_/CLK`` for ``clk`` and
``u_regs.read_data[20]$_SDFF_PP0_/CLK`` for ``pclk``). A comment above the budgets gives the mean
arrivals after the clock pins at SS, TT and FF. Every exception keeps the reason that the
project's SDC gives it.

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
Netlist and SS SPEF              sta                                    linked, 140 drivers unannotated, all
                                                                        without loads
Netlist and each SPEF with the   sta, each corner and mode              see below
integration SDC
Six Liberty models               sta, as the one cell of the wrapper    port arcs in the table below
LVS netlist                      OpenROAD, against the cells' LEF       480,377 instances, as in the DEF, every
                                                                        supply pin on VDD or VSS
GDS                              KLayout (check_gds_layers.py)          no shape on V7, M8, V8, M9 or V9
================================ ====================================== ==========================================

The 140 unannotated drivers are 83 carry outputs of adders, 52 unused macro outputs
(``u_desc_bank*.u_ram`` and ``u_ovf_next.u_ram``) and the five unread inputs ``apb_paddr[1:0]``
and ``apb_pprot[2:0]``, none of which drives a load.

Register-to-register slack agrees between the timer and the router except for hold in shift:

====== ===== ============== ============== ============== ==============
Corner Mode  Router setup   sta setup      Router hold    sta hold
====== ===== ============== ============== ============== ==============
SS     func  94.7 ps        94.7 ps        33.4 ps        33.4 ps
SS     shift 9052.7 ps      9053.1 ps      33.4 ps        39.3 ps
TT     func  270.3 ps       269.8 ps       20.8 ps        20.8 ps
TT     shift 9280.8 ps      9281.1 ps      20.8 ps        23.4 ps
FF     func  353.1 ps       352.4 ps       12.5 ps        12.5 ps
FF     shift 9403.9 ps      9404.1 ps      12.5 ps        14.3 ps
====== ===== ============== ============== ============== ==============

The setup gaps of under 1 ps are the two timers' delay calculation on the same parasitics. In
shift, sta with the kit's clock gate Liberty passes no rising edge through the 20 clock gates that
scan_en holds open, and leaves the registers behind them untimed: on the first read-back it found
a hold path to 4,474 register data pins at SS, where the router finds 10,122.

With the integration SDC the netlist reads 48.2 ps of setup and 33.4 ps of hold at SS and 12.5 ps
of hold at FF in sta, against sign-off's 49.4, 33.3 and 12.5 ps. The 1.2 ps of setup is the
reference pin's arrival against the mean of all registers.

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
s_tuple_* inputs    setup           33.8    33.8    14.1    14.1    6.5     6.5
(66)                hold            112.4   112.4   92.3    92.3    81.1    81.1
s_tuple_tready      late            348.0   347.8   249.9   249.8   195.3   195.1
                    early           294.5   294.5   214.5   214.5   168.1   168.2
m_match_tready      setup           102.3   102.3   59.8    59.8    39.8    39.8
                    hold            112.5   112.5   93.1    93.1    81.6    81.6
m_match_* outputs   late            467.1   466.9   334.6   334.3   257.6   257.3
(290)               early           268.0   268.0   198.5   198.6   158.1   158.2
apb_* inputs (49)   setup           547.0   547.0   386.8   386.8   296.6   296.6
                    hold            39.8    39.8    34.2    34.2    30.5    30.5
apb_* outputs (34)  late            284.0   283.6   199.4   199.3   150.9   150.8
                    early           179.2   179.3   129.4   129.4   100.3   100.3
scan_in (16)        setup           23.0    23.0    14.0    14.0    9.1     9.1
                    hold            132.6   132.6   96.3    96.3    80.2    80.2
scan_out (16)       late            466.1   465.9   349.2   348.8   282.7   282.3
                    early           168.7   168.7   121.9   122.0   94.8    94.8
=================== =============== ======= ======= ======= ======= ======= =======

All values are in ps. Over the 5,496 port checks that both sides time, the widest slack gap
outside the resets is 0.47 ps (``apb_prdata[0]``, late, SS, shift). The 276 checks that neither side
times are those of the unread inputs, of ``scan_en``, of the scan ports in func and the hold of
the two resets. No check is timed on one side only. The differences and their causes:

- Late clock to output reads up to 0.5 ps later in the model, from the interpolation of its load
  axis, whose points around 4 fF are 2.88 and 11.52 fF.
- The setup requirement of ``rst_n`` and ``presetn`` reads 180.1 ps and 77.8 ps lower in the
  model at SS (-156.8 against 23.2 ps, and -188.8 against -111.0 ps), and about as much at TT and
  FF. The block bounds each reset wire by set_max_delay with -ignore_clock_latency, and the model
  turns that bound into a setup arc at the clock pin, which credits the clock arrival at the
  synchronizer's first stage. A top must bound the reset wires itself.
- The func models carry clock-to-output arcs for ``scan_out``, which the func SDC declares false:
  write_timing_model leaves out exceptions with -to, and the router warns of it. The same SDC on the wrapper cuts
  those arcs, so a top must carry that false path in func.
- The first read-back wrote the integration SDC with ``-clock`` alone, and the block then failed
  at its ports (setup -59.3 ps and hold -138.1 ps at SS in sta), because each budget counted from
  the clock pin rather than from the registers' mean arrival. The budgets now name the reference
  pin, and the netlist meets them as sign-off does (see above).

Bad inputs
----------

Each script of the views and the read-back was seen to stop on a bad input once, by hand, on the
first read-back's database: the SDC writer on an exception whose reason was cut to a bare label
and on a command it has no rule for, the LEF script on a feed point moved off its strap, the pin
comparison on a LEF pin moved by 48 nm, the OpenROAD read-back on a LEF with one pin removed, the
LVS read-back on one VDD pin tied to VSS, and the manifest on a file with no recorded command.
These cases are not kept as files.

Unchecked
---------

No chip GDS with the block went through DRC or LVS, and the wrapper was routed by OpenROAD's
router alone. The models were compared at no input slew and a 4 fF load only. They carry no power
tables, and their area is that of the cells, not the die's 34,180 um2. Neither the
abstract nor the kit's cell LEFs carry antenna figures, so nets into the block are not checked for
antennas at the top. A mirrored copy of the block and flat timing of a top with the block's
netlist and SPEF were not tried.
