Releases of hj_slice
====================

hj_slice ships in three layouts with the same ports and pin order: release 1.1 at 1.066 GHz on the planned outline, release 2.1 at 1.2 GHz on the same outline, and release 3.0 at 1.066 GHz on a die 17.1% smaller. Each layout is rebuilt from a clean checkout by ``make signoff``, which also rebuilds release 1.0 and the grade's base that the later layouts start from. The RTL is frozen since commit 7f5dda1, and the later changes stand as patches in eco/ and eco/drop_count/ that make applies to copies, with the testbench checks of release 3.2 in bench/. This document gives each release's commit, level, settings and build commands, the worst timing paths of the shipped layouts, and where each known weakness is described. The targets and the figures that the chip needs are in the README and in the integration notes.

Release 3.2
-----------

Release 3.2 (commit 79e7feb) closes the testbench against sign-off's further mutant draws. It changes no RTL, constraint, flow setting, limit or layout: every final DEF of ``make signoff`` is byte for byte release 3.0's (table of section Release 3.1), and the shipped layouts are release 3.0's. Checks are added on top of the locked testbench and its two patches (``bench/``), and every configuration runs them in the runs that carry ``+checks`` (plan, section Checks of release 3.2). With them sign-off's mutant check with seeds 1 to 10 catches 296 of 300 mutants and 196 of 200 control mutants in each shipped configuration, against 290 and 193 before, and 29 of 30 and 20 of 20 at seed 0 as before. Of the 17 survivors of those draws, nine are caught, and the design review document (section Release 3.2) gives each of the other eight with its reason. None of them is proved, since the equivalence checker found an output that differs or gave no answer within its budget.

One new check fails on the design as it is and stays in as a listed miss: PROBE_COUNT read while a probe accepted at the port waits behind held beats (open item ``probe_count_at_port``, interface document, section Registers). The interface document also gives the pass length measured by the new checks, one cycle per entry plus one per bucket, and the wait of a CLEAR written during the sweep after ``rst_n``.

``make mutant-draws`` runs the draws, one after another, and ``make bench-misses`` the listed miss. ``make signoff`` of commit 79e7feb gave SIGNOFF PASS in all five configurations within their records, with release 3.0's five DEF sums and every own check passed, and ``signoff run signoff/hj_slice_compact.toml --release`` passed on its build (run record Release 3.2).

Release 3.1
-----------

Release 3.1 (commit 435800f) is the hand-off of release 3.0's layouts at their levels: release 1.1 at 0.938 ns, release 2.1 at 0.833 ns and release 3.0 at 0.938 ns on its own outline. It changes no RTL, constraint, flow setting or limit, and every final DEF of ``make signoff`` is byte for byte release 3.0's (SHA-256 prefixes):

========================= =========== ==========================================
Layout                    DEF         Configuration
========================= =========== ==========================================
Release 1.0               bbf22dc1    ``signoff/hj_slice.toml``
Release 1.1               d3d782f1    ``signoff/hj_slice_eco.toml``
1.2 GHz grade, base       a5d57ea1    ``signoff/hj_slice_1200.toml``
Release 2.1 (change)      0fd82b10    ``signoff/hj_slice_1200_eco.toml``
Release 3.0 (derivative)  02b14f60    ``signoff/hj_slice_compact.toml``
========================= =========== ==========================================

The make includes moved from the top of the repository into ``mk/``, and ``make report-port-paths`` writes a tuple port's worst setup and hold paths at SS and FF with the endpoints that need the hold buffers on its net. ``make signoff`` writes that report for the worst setup port of each shipped layout (section Worst paths of the shipped layouts). The release run is recorded in run record Release 3.1.

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 (commit a6d8457) implements release 2.1's function (release 1.1's RTL with the status copy and DROP_COUNT changes) afresh from synthesis at release 1.1's targets, 0.938 ns with the 610 and 420 ps port budgets, on a die of 199.206 x 142.29 um. It keeps release 1.1's macro rows, ports, pin edges and pin order, and carries 30 spare groups and 44 feed points. The plan's section Compact derivative (release 3.0) gives the floorplan, and the integration notes' section Release 3.0: the compact derivative the changes for the chip.

The derivative is built by the released flow scripts with ``make GRADE=compact`` into build/hj_slice_compact/, from a copy of the sources with both changes that ``make compact-source`` writes there. Its floorplan reads release 1.1's final layout, so ``make eco-layout`` must have run. The settings are in ``flow/grade_compact.mk``:

- release 1.1's period and budgets, and a core of 3,609 sites by 511 rows (194.886 x 137.97 um)
- its own starting utilization for the floorplan check (63%)
- the pin order of release 1.1's final layout (``PIN_ORDER_DEF``), with the APB and scan pins anywhere west of ``clk`` and ``rst_n``
- a feed pitch of 34.02 um with two band straps on each side of a feed row
- double spacing on the clock trunks
- 30 spare groups, fixed at their places before legalization.

Every setting's default keeps the earlier levels as they were, and their DEFs rebuild byte for byte. Three outlines were built to GDS and judged at placement and global route (run record Floorplan study of the compact derivative). The plan's 28,994 um2 closed with +61.6 ps. The floor that the floorplan script allows (27,597 um2, a band of 8.1 um) left one cut spacing violation and spare groups 42.8 um from the cells under the north row. The outline between them closed with +54.3 ps and is shipped.

The pins keep release 1.1's layers, shapes, spacing, edges and order, and each edge's group moved as one. Sign-off's frozen check holds the ports and pin order against release 1.1's final layout, the floorplan check holds the order and edges and refuses a pin on the wrong edge or out of order (``make compact-checks-fails``), and ``make check-lef-compare-order`` finds the abstract's pins on the same edges in the same order as release 1.1's. At the plan's 36 um feed pitch sign-off read 2.75% and 2.67% of drop on the shipped outline, so the pitch is 34.02 um, just above pdngen's least strap pitch, with 24 VDD and 20 VSS feed points (run record Grid and drop of the compact derivative).

Area against release 1.1, from sign-off's figures of each in the release run of release 3.0:

============================== =============================== ================================ ==================
Item                           Release 1.1                     Release 3.0                      Change
============================== =============================== ================================ ==================
Die                            217.89 x 156.87 um, 34,180 um2  199.206 x 142.29 um, 28,345 um2  -17.1%
Core                           213.57 x 152.55 um, 32,580 um2  194.886 x 137.97 um, 26,888 um2  -17.5%
Starting utilization           52.5%                           63.5%                            +11.0 points
Standard cell area, placed     2,826.7 um2                     2,901.3 um2 (44 um2 of spares)   +2.6%
Wire length                    248,550 um                      254,875 um                       +2.5%
Power at the workload, TT      139.26 mW                       139.57 mW                        +0.2%
Static drop, VDD and VSS       2.23%, 2.44% (35 feed points)   1.98%, 2.21% (44 feed points)    -0.25, -0.23 points
============================== =============================== ================================ ==================

The derivative's known weaknesses stand with their subjects: the grid and the drop estimate in the plan's section Grid and feed points, the floor outline in section Outline, the global route in section Regions, and the false markers of OpenROAD's rule check in the integration notes' section Known misses.

Release 2.1: the 1.2 GHz grade with spares and a saturating DROP_COUNT
----------------------------------------------------------------------

Release 2.1 (commit 6d110b3) ships the 1.2 GHz grade (0.833 ns at SS) with 31 spare groups and a metal-only change that makes DROP_COUNT hold 0xFFFF. The grade is release 1.1's RTL with the status copy change, implemented from synthesis to GDS in release 1.1's outline, pins and macro places.

The grade is built by the released flow scripts with ``make GRADE=1200`` into build/hj_slice_1200/, from the patched sources that ``make eco-source`` writes. Its settings are in ``flow/grade_1200.mk``:

- core period 833 ps, tuple and match budgets of 542 and 373 ps, and the crossings bounded by one core period
- a 60 ps limit on the slew of every clock path
- double spacing on the clock trunks
- an M5 keepout inside the register files' pin edges
- the pins of the released floorplan
- 30 spare groups as the count to reach after the cover (the cover took 31).

Each script takes its setting from a variable whose default keeps releases 1.0 and 1.1 as they were. The spare groups (14 LVT cells and a tie each) are placed after the chains are stitched and before the last legalization and the trees (``flow/spares.tcl``), so that every cell outside the macro channels has a group within 20 um and two within 35 um. On the base the worst cells read 18.25 and 32.97 um (run record Spare groups in the 1.2 GHz grade's base).

``make GRADE=1200 eco-drop-count`` makes the change on the base's final DEF. It connects ten spare gates, holds every drawn wire as special wiring in a scratch session, routes only the new nets and branches on M2 to M4, splices them into the base's DEF, and checks the change's region for design rule violations that the base lacks (run record Metal-only change of release 2.1). Sign-off's frozen check of ``signoff/hj_slice_1200_eco.toml`` holds M5 to M7 and V4 to V6, the base layers and the clock tree, with no cell added, removed, moved or resized and 30 nets routed again. Sign-off reads the grade's layouts through the seven-metal technology LEF, since the clock rule has widths for M1 to M7 only. The base's frozen table keeps ports, pins, pin order and outline against release 1.1's final layout, and ``make check-lef-compare`` finds the abstracts of the base and the change equal to release 1.1's in outline and every pin.

The chip's requirements for the grade are those of release 2.0 (integration notes, section The 1.2 GHz grade (release 2.0)). Release 2.1 changes DROP_COUNT, the masks of M1 to M4 and V1 to V3 and the views (section Release 2.1 of the integration notes). No single ``make signoff`` of commit 6d110b3 ran end to end in its own session. The release run of release 3.0 rebuilt the base and the change byte for byte and gave SIGNOFF PASS on both, which stands for it (run record Release 2.1).

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 (commit 60397e0) first built the 1.2 GHz grade, without spares. It is not shipped again: release 2.1 replaces it, and ``make GRADE=1200`` now builds the grade with its spare groups (run record Release 2.0).

Release 1.1: the status copy change
-----------------------------------

Release 1.1 (commit 92bd252) is release 1.0's routed database with one functional change, made as an ECO: CMD_BUSY reads 1 until the status copies hold core state taken after the command ended (interface, section Registers). The frozen RTL and flow scripts are unchanged, so ``make final`` still rebuilds release 1.0's database. ``make eco-source`` applies ``eco/hj_regs.patch`` and ``eco/hj_slice_tb.patch`` to a copy in build/hj_slice_eco/src, ``make eco-synth`` synthesizes it for equivalence, and ``make eco-layout`` runs ``flow/eco_status_copy.tcl`` on release 1.0's final database, adding two scan flops and 14 gates with no released cell moved (run record Release 1.1: the status copy change). ``signoff/hj_slice_eco.toml`` has the same limits as release 1.0 and a frozen table against release 1.0's final DEF.

Release 1.0
-----------

Release 1.0 (commit adc0ff8) is the first layout of the frozen RTL at 1.066 GHz (run record Whole sign-off of release 1.0). Its configuration ``signoff/hj_slice.toml`` still gives SIGNOFF PASS with its recorded figures in every release run, since release 1.1 and the grade start from its database and floorplan.

Worst paths of the shipped layouts
----------------------------------

The paths below are from sign-off's timing reports of the release run of release 3.1 (build/signoff/CONFIGURATION/timing/MODE/CORNER/), cut to the start and end points, the clocks, the slack and the stages that take most of the delay. Times are in ns. Endpoint slacks and nominal clock arrivals quoted beside them are sign-off's of the same run. The hold buffers on the tuple ports' nets, the endpoints that need them and the buffers' delay at FF are from ``make report-port-paths``, which reads the views' parasitics of the same layouts and finds these endpoints' hold about 5 ps better than sign-off does (run record Release 3.1).

In all three layouts the worst setup path runs from a tuple input port into the ingress at SS, and the worst hold path at FF is the same in both modes. A scan stitch (one flop's QN to the next one's SI) is timed for hold in function mode as well, since the hold check of SI does not depend on the case analysis of ``scan_en``.

The port budgets count from the clock pin of one register at each corner, the one nearest the mean arrival, which sign-off names as the reference. For setup, sign-off takes that pin's arrival late and the capturing register's early, each with the derate of the constraints (5% on cells and wires, about 8% of the latency once the derated slews are counted) and with no credit for their common clock path, and for hold the other way round. With about 225 ps of clock latency at SS this takes about 35 ps from the setup of every tuple input, even where the capturing register is clocked with the reference (release 3.0: 226.7 against 226.9 ps nominal, 208.7 against 244.3 ps in the path). At FF, with about 138 ps of latency, it takes about 17 ps from their hold. Clock latency limits every tuple input in this way.

Release 1.1, setup at SS, function mode (``signoff/hj_slice_eco.toml``)::

    Startpoint: s_tuple_tvalid (input port clocked by clk)
    Endpoint: u_ingress.u_skid_gate.u_icg (rising clock gating-check end-point clocked by clk)
                    0.0318    0.0014    0.2326 ^ u_pack.stage_beat[93]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.6100    0.8426 ^ input external delay
         1    0.8748    0.0106    0.0207    0.8656 ^ hold3682/Y (BUFx2_ASAP7_75t_L)
         1    1.6849    0.0140    0.0273    0.8929 ^ hold3683/Y (BUFx4_ASAP7_75t_L)
         2    3.8586    0.0132    0.0208    0.9136 ^ input1967/Y (BUFx6f_ASAP7_75t_L)
         1    1.2229    0.0165    0.0267    0.9403 ^ _16573_/Y (AND3x2_ASAP7_75t_SL)
                    0.0165    0.0003    0.9407 ^ u_ingress.u_skid_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
                    0.0140    0.0001    1.0669 ^ u_ingress.u_skid_gate.u_icg/CLK (ICGx2_ASAP7_75t_L)
                             -0.0478    0.9890   library setup time
                                        0.0484   slack (MET)

Clock latency limits the enable of the skid buffer's clock gate. The gate stands at the head of its gated branch, and its clock arrives 128.9 ps after the edge (taken early), where the reference register's arrives 232.6 ps after it (215.2 ps nominal, taken late), so the path has 103.7 ps less than its budget suggests. The gate's setup time of 47.8 ps is twice a flop's, and the logic is one AND3. Two hold buffers (48.0 ps) sit on the port's net for ``tuple_valid``, which holds by 21.9 ps at FF and would miss by about 3 ps without their 24.7 ps.

Release 1.1, hold at FF, both modes::

    Startpoint: u_ingress.skid_data[58]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_ingress.tuple_data[21]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
         1    2.5123    0.0095    0.0106    0.0887 ^ u_ingress.u_skid_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                    0.0095    0.0011    0.1157 ^ u_ingress.skid_data[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.6860    0.0213    0.0329    0.1486 v u_ingress.skid_data[58]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0214    0.0007    0.1492 v u_ingress.tuple_data[21]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
         1    3.0591    0.0110    0.0126    0.1021 ^ u_ingress.u_stage_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
                    0.0144    0.0016    0.1346 ^ u_ingress.tuple_data[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.1426   clock uncertainty
                             -0.0114    0.1312   clock reconvergence pessimism
                              0.0055    0.1368   library hold time
                                        0.0125   slack (MET)

A scan stitch between the skid buffer's and the stage's registers, which hang on two clock gates. The capture clock arrives 18.9 ps after the launch clock, and the stitch has no hold buffer, so clock skew between the gated branches limits it.

Release 2.1 (the change), setup at SS, function mode (``signoff/hj_slice_1200_eco.toml``)::

    Startpoint: s_tuple_tdata[20] (input port clocked by clk)
    Endpoint: u_ingress.tuple_data[20]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                    0.0397    0.0027    0.2415 ^ u_desc.last_row[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.5420    0.7835 v input external delay
         1    0.5954    0.0090    0.0222    0.8069 v hold4299/Y (BUFx2_ASAP7_75t_L)
         1    0.5854    0.0089    0.0210    0.8279 v hold4300/Y (BUFx2_ASAP7_75t_L)
         1    0.6163    0.0128    0.0292    0.8571 v hold4301/Y (BUFx4_ASAP7_75t_L)
         1    1.2690    0.0139    0.0314    0.8885 v hold4302/Y (BUFx4_ASAP7_75t_L)
         3    2.0660    0.0091    0.0208    0.9093 v input2312/Y (BUFx6f_ASAP7_75t_L)
         1    0.5953    0.0146    0.0279    0.9372 v _23458_/Y (AO32x1_ASAP7_75t_SL)
         1    0.6076    0.0111    0.0207    0.9579 v _23459_/Y (AO21x1_ASAP7_75t_SL)
                    0.0160    0.0005    1.0320 ^ u_ingress.tuple_data[20]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0257   slack (MET)

Hold buffers limit it. Four of them (103.8 ps) stand between the port and its input buffer, for the skid register of the same bit, which holds by 26.8 ps at FF with them and would miss by about 20 ps without their 47.0 ps. The capturing register, behind the stage's clock gate, is clocked 7.8 ps before the reference (216.5 against 224.3 ps nominal), and with the derate its clock arrives 42.5 ps before the reference's in the path. The logic is two gates.

Release 2.1 (the change), hold at FF, both modes::

    Startpoint: apb_pwdata[12] (input port clocked by pclk)
    Endpoint: u_regs.mask[108]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
                    0.0156    0.0008    0.0587 ^ u_regs.mirror[87]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0000    0.0587 v input external delay
         9   10.8263    0.0219    0.0143    0.0736 v input2267/Y (BUFx3_ASAP7_75t_L)
         1    0.6493    0.0062    0.0204    0.0941 v _17364_/Y (AO32x1_ASAP7_75t_L)
                    0.0166    0.0006    0.0685 ^ u_regs.mask[108]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.0765   clock uncertainty
                              0.0060    0.0825   library hold time
                                        0.0116   slack (MET)

An APB write data input, whose minimum delay of 0 ps counts from the reference ``pclk`` pin. The mask register's clock arrives 9.8 ps after the reference's in the path, most of it the derate, and the path has an input buffer and one AO32 with no hold buffer, so clock latency limits it.

Release 3.0, setup at SS, function mode (``signoff/hj_slice_compact.toml``)::

    Startpoint: s_tuple_tvalid (input port clocked by clk)
    Endpoint: u_ingress.s_tuple_tready$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                    0.0284    0.0009    0.2443 ^ u_probe.result_ids[47]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.6100    0.8543 v input external delay
         2    6.3016    0.0146    0.0200    0.8769 v input2149/Y (BUFx6f_ASAP7_75t_SL)
         1    0.6851    0.0093    0.0257    0.9026 v hold3871/Y (BUFx2_ASAP7_75t_L)
         1    0.5271    0.0126    0.0292    0.9318 v hold3872/Y (BUFx4_ASAP7_75t_L)
         2    1.0745    0.0200    0.0366    0.9684 v _23791_/Y (AO32x1_ASAP7_75t_L)
         2    1.1615    0.0149    0.0279    0.9963 v _23792_/Y (AND2x2_ASAP7_75t_L)
         1    0.6439    0.0223    0.0447    1.0410 v _23860_/Y (OR5x1_ASAP7_75t_L)
         1    0.6233    0.0147    0.0124    1.0533 ^ _23861_/Y (INVx1_ASAP7_75t_L)
                    0.0396    0.0010    1.1467 ^ u_ingress.s_tuple_tready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                        0.0411   slack (MET)

The next state of ``s_tuple_tready`` takes four gates (121.6 ps) after the input buffer, and two hold buffers (54.9 ps) sit on the input after the 610 ps budget. The capturing register is clocked with the reference (226.7 against 226.9 ps nominal), and the derate puts its clock 35.6 ps before the reference's in the path. Clock latency, hold buffers and logic depth each take a third of what the path loses.

The hold buffers are there because of FF. The budget's minimum input delay is 0 ps from the reference, which sign-off takes early while it takes the capturing registers' clocks late, so the ingress registers see the input change about 20 ps before their own clock edge in the hold check (19.6 ps in ``make report-port-paths``, 2.6 ps of it nominal in sign-off's arrivals, 140.5 against 137.9 ps). The buffers serve the three registers that ``s_tuple_tvalid`` reaches through the same AO32: ``skid_full`` holds by 34.4 ps at FF, ``s_tuple_tready`` by 35.5 ps and ``tuple_valid`` by 41.6 ps. Without the two buffers (26.2 ps at FF) these would be about 8, 9 and 15 ps, positive but under the 15 ps margin to which the flow's hold repair works (``HOLD_MARGIN``), so repair put them on the shared input net ahead of the fork. ``skid_full`` has a third hold buffer of its own on its branch.

The first thing to try for setup margin on the derivative's tuple port is to take the two buffers off the shared input net and let hold repair work at the branches' load pins, with a margin on these endpoints that covers the difference between the flow's extraction and sign-off's (about 5 ps here) rather than the general 15 ps. That returns up to 54.9 ps at SS to the ``s_tuple_tready`` path while hold at FF stays about 8 ps. A shorter clock path to the ingress registers would take less derate at both corners, for setup at SS and hold at FF alike. Fewer gates in the next state of ``s_tuple_tready`` would need an RTL change. None of these was tried, and release 3.0's layout stays as it is.

Release 3.0, hold at FF, both modes::

    Startpoint: u_hash.mask[286]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_hash.mask[203]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                    0.0166    0.0016    0.1259 ^ u_hash.mask[286]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         2    2.0256    0.0183    0.0321    0.1581 v u_hash.mask[286]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
                    0.0183    0.0004    0.1584 v u_hash.mask[203]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
                    0.0198    0.0027    0.1485 ^ u_hash.mask[203]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              0.0080    0.1565   clock uncertainty
                             -0.0178    0.1387   clock reconvergence pessimism
                              0.0067    0.1453   library hold time
                                        0.0131   slack (MET)

A scan stitch inside the hash unit's mask register, whose two flops hang on two leaves of the same clock gate. The capture clock arrives 22.6 ps after the launch clock, and the stitch has no hold buffer, so clock skew between the leaves limits it.

Further figures of the shipped layouts
--------------------------------------

These figures have no limit of the specification, or are checks that the README's table does not repeat. They are from the release runs of release 3.0 and release 3.1, whose reports agree, unless a run is named.

=========================================== =============================== ================================ ===============================
Figure                                      Release 1.1                     Release 2.1                      Release 3.0
=========================================== =============================== ================================ ===============================
Setup at TT and FF, function mode           +122.4, +160.3 ps               +97.8, +134.8 ps                 +120.9, +161.6 ps
Clock slew at registers' clock pins, TT     33.0 ps                         38.1 ps                          38.5 ps
Clock slew at any tree pin, SS, TT, FF      59.4, 50.7, 47.5 ps             56.0, 39.8, 33.1 ps (limit 60)   59.0, 45.0, 41.4 ps
``clk`` insertion and skew, flops, SS       231.2, 21.8 ps                  245.0, 26.9 ps                   248.7, 18.6 ps
Power at the workload, TT (macros)          139.26 mW (129.23 mW)           156.49 mW (144.95 mW)            139.57 mW (129.21 mW)
Mutants caught, all and control             29 of 30, 20 of 20              29 of 30, 20 of 20               29 of 30, 20 of 20
Mutants caught over seeds 1 to 10 (3.2)     296 of 300, 196 of 200          296 of 300, 196 of 200           296 of 300, 196 of 200
Coverage, lines and branches                100%, 100%                      100%, 100%                       100%, 100%
Spare groups, reach of nearest and second   none                            31 groups, 18.25, 32.97 um       30 groups, 18.20, 30.64 um
Pin-compatible abstract                     equal to release 1.0's          equal to release 1.1's           release 1.1's edges and order
Masks that the change re-makes              none                            M1 to M4, V1 to V3               none
Cells changed by the metal-only change      none                            0 added, removed, moved, resized none
=========================================== =============================== ================================ ===============================

The clock slew at any tree pin is judged only in the grade, whose SDC sets a 60 ps limit on every clock path. The own clock tree check reads it in the other layouts too. The grade's column gives its base where the change leaves the figure as it was. Release 1.0's configuration gives SIGNOFF PASS in every release run with its recorded figures.

Known weaknesses
----------------

Each known weakness is described, with its figure and the run that gave it, in the section of the plan, the interface or the integration notes that covers its subject.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Weakness
     - Document and section
   * - A first match beyond entry 24 of a block: 7 + k cycles, up to 45
     - integration notes, Known misses; interface, Throughput and latency
   * - A probe of more than eight entries takes ceil(n/8) cycles
     - integration notes, Known misses; interface, Throughput and latency
   * - The surviving mutant (``~status_request_synced`` stuck at 1)
     - plan, Verification
   * - Eight survivors of the mutant draws with seeds 1 to 10, none proved, each with its reason
     - plan, Further mutant draws; design review, Release 3.2
   * - BUILD_COUNT and PROBE_COUNT miss tuples held at the input (``probe_count_at_port``)
     - interface, Registers; plan, Checks of release 3.2
   * - The first copy after power-up can carry the snapshot's power-up value
     - interface, Resets
   * - ``presetn`` during a command lets CMD_BUSY fall without a fresh copy
     - plan, Verification; interface, Cases where requests meet
   * - ``scan_en`` settles in more than one period at SS
     - integration notes, Scan, Scan of the grade and Scan of release 3.0
   * - The clock slew of any tree pin is judged only in the grade
     - plan, Implementation of the grade
   * - The CMD_BUSY tail is not measured in the grade's base (``cmd_busy_tail_1200``)
     - plan, The change of release 2.1
   * - Sign-off holds the clock trunks to the default spacing only
     - plan, Implementation of the grade
   * - The grade's VSS drop of 2.67% leaves the chip 0.33%
     - integration notes, Power and drop of the grade
   * - The grade's port margins come from the flow's extraction and err low
     - integration notes, Port timing of the grade
   * - The testbench's idle-read rule waits 16 cycles
     - plan, Verification
   * - Sign-off's mutant draws never hit the saturation term
     - plan, The change of release 2.1
   * - The change's gate set differs from the first sketch, and the cover took 31 groups
     - plan, The change of release 2.1 and Spare groups
   * - False markers of OpenROAD's rule check along its windows
     - integration notes, Known misses
   * - The derivative's grid: 29.5% of M7, two band straps, 44 feed points
     - plan, Grid and feed points
   * - The floor outline of the derivative was not closed
     - plan, Outline
   * - Detailed routing may start over the adjusted capacity, and the congestion picture
     - plan, Regions
   * - The drop read on a placed layout is 1.13 to 1.21 times sign-off's
     - plan, Grid and feed points
   * - The macros have typical timing views only (10% derate)
     - integration notes, Known misses
   * - No LVS deck or antenna rules in the kit, DRC on 71 of 352 windows (60 of 300 on the derivative)
     - integration notes, Known misses

Commands
--------

The README names the commands that an integrator runs. ``bash .ci/run`` is the landing test and runs ``make ci``: sign-off's lock, design, bench, coverage and mutant checks on all five configurations, the hand-made mutants of the change, the flow through placement of release 1.0 and of the grade with its spares, the floorplan, spare and scan check, the macro and supply check, equivalence of each placed netlist with its RTL, the early sign-off of both placed layouts, the failing cases of the own checks, the derivative's floorplan rules, the router's check and the grid's drop report. It ends by naming the steps that ran. The derivative's layout is not built in CI, since its floorplan needs release 1.1's routed layout.

``make signoff`` checks the free disk first (60 GB). It then rebuilds release 1.0's routed database and runs its configuration, applies release 1.1's change and runs its configuration, builds the grade's base with its spares from synthesis to GDS and runs its configuration, makes the metal-only change on the base's final DEF and runs the change's configuration once the base's run has ended, and builds the derivative from synthesis to GDS once release 1.1's layout exists, running its configuration once the change's run has ended. Each must give SIGNOFF PASS, and no more than three runs overlap. It then runs the own checks on the layouts of release 1.1, the base, the change and the derivative, sees the floorplan check refuse the derivative's layout at 52%, counts the masks that the change re-makes, builds the views of all four into build/hj_slice_eco/views/, build/hj_slice_1200/views/, build/hj_slice_1200_eco/views/ and build/hj_slice_compact/views/ and reads them back, and compares the abstracts of the base and the change with release 1.1's in every pin and the derivative's by pin edge and order. Last come the port margins, SLVT list and ``scan_en`` settling of the base and the derivative, the derivative's placed-layout drop, release 1.1's port margins, the port paths of the three shipped layouts and the router's check over the whole die of the four layouts. Nothing built is committed. The layouts for the chip are release 1.1's (build/hj_slice_eco/layout/), release 2.1's change (build/hj_slice_1200_eco/layout/) and the derivative (build/hj_slice_compact/final/).

The other commands are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make place``
     - Stack, synthesis, floorplan, power grid, scan swap, placement and stitching of release 1.0
   * - ``make final``
     - Clock trees, routing, the ECO stage, fill, the final database and the GDS
   * - ``make views``, ``make views-readback``
     - The hand-off views from the final database, and each view read back by the tool that takes it, with the Liberty models' port arcs compared with the block's own timing
   * - ``make eco-source``, ``eco-synth``, ``eco-layout``, ``eco-gds``
     - Release 1.1: the patched copy, its synthesis, the ECO script on release 1.0's final database, and its GDS
   * - ``make eco-checks``, ``eco-views``, ``eco-views-readback``
     - The own checks, the hand-off views and their read-back on release 1.1's layout
   * - ``make GRADE=1200 final``, ``checks``, ``views``, ``views-readback``
     - Any stage or check of the 1.2 GHz grade, in build/hj_slice_1200/, with the settings of ``flow/grade_1200.mk`` (its floorplan needs the released floorplan, ``make floorplan``)
   * - ``make GRADE=1200 report-port-margins``, ``report-slvt``
     - The largest port delays at which the grade still closes, at SS, TT and FF, and where its SLVT cells went
   * - ``make GRADE=1200 eco-drop-count``, ``change-gds``, ``change-checks``
     - Release 2.1: the metal-only change on the base's final DEF, its GDS and the own checks on it
   * - ``make GRADE=1200 change-masks``, ``change-views``, ``change-image``
     - The masks that the change re-makes, its views and their read-back (``change-views-readback``) with the abstract compared to release 1.1's, and a picture of its region
   * - ``make change-source``, ``make GRADE=1200 change-synth``
     - The change's patched copy and its synthesis at the grade's settings
   * - ``make change-mutants``
     - The hand-made mutants of the saturation term, run against the saturation run
   * - ``make compact-source``, ``make GRADE=compact final``
     - Release 3.0: the derivative's patched copy and any stage of it, in build/hj_slice_compact/, with the settings of ``flow/grade_compact.mk`` (its floorplan needs release 1.1's final layout, ``make eco-layout``)
   * - ``make GRADE=compact checks``, ``views``, ``views-readback``
     - The own checks, views and read-back of the derivative
   * - ``make GRADE=compact report-port-margins``, ``report-slvt``
     - The derivative's port margins and SLVT cells
   * - ``make GRADE=compact scan-enable-report``, ``report-grid-drop``
     - Its ``scan_en`` settling, and the grid's drop on its placed layout
   * - ``make GRADE=compact compact-util-fails``, ``make compact-checks-fails``
     - The floorplan check's refusal of the derivative at 52%, and its cases for the derivative (a pin on the wrong edge, out of order, an APB pin east of ``clk``, unreadable settings)
   * - ``make check-lef-compare-order``
     - Two abstracts compared by pin edge and order
   * - ``make report-port-paths``
     - One input port's worst setup and hold paths at SS and FF, and the endpoints that need the hold buffers on its net (``PATHS_PORT``, ``PATHS_LAYOUT``, ``PATHS_VIEWS``)
   * - ``make bench-source``
     - Release 1.0's testbench with the checks of release 3.2, in build/hj_slice_bench/src (the other copies get them from ``eco-source`` and ``compact-source``)
   * - ``make mutant-draws``
     - Sign-off's mutant check with seeds 1 to 10 on releases 1.1, 2.1 and 3.0, one draw after another (about two minutes each), and their table (``DRAW_SEEDS``, ``DRAW_CONFIGS``, ``DRAW_OUT``)
   * - ``make bench-misses``
     - The testbench's listed miss, PROBE_COUNT behind a held probe, which passes while the check fails as listed
   * - ``make -f Makefile -f tools/proofs.mk proofs``
     - The equivalence jobs of the mutants that may change no output, with the set-up's own cases (an unchanged copy, a known mutant)
   * - ``make router-drc-shipped``
     - The router's design rule check over the whole die of the four shipped layouts

The make includes that hold these targets are in ``mk/``, the tools' command lines in ``tools/tools.mk`` and the flow's settings in ``flow/``.
