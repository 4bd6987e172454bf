First whole sign-off run
========================

The first whole ``signoff run signoff/hj_slice.toml`` ran on the routed layout of commit c4a81b6 (RTL of 1f8b57b, 13,049 synthesized cells, queue depth 12), with only the workload run listed for the bench. It took 12.6 minutes. Twenty-five checks passed, among them slack, clocks, electrical, equiv, rtl, crossings, structure, gatesim, routing, drc and lvs. Four failed::

    ERROR mutants   with no mutant on, run test=workload of hj_slice_tb does not pass on the RTL as Yosys reads it
    FAIL  coverage  branches: 80.183 % (at least 90), 263 of 328 covered
    FAIL  ir        drop/VDD: 6.5393 % (at most 3), 45.8 mV at u_desc_bank2.u_ram (159.124, 93.456)
                    drop/VSS: 6.4784 % (at most 3), 45.3 mV at u_desc_bank1.u_ram (150.652, 93.072)
    ERROR record    runs/signoff.csv has no row for hj_slice
    figures: power_mw=139.05 setup_slack_ns=0.058463 hold_slack_ns=0.01087 die_area_um2=33945 cell_area_um2=2720.5

Diagnosis and next steps:

- The mutant check simulates the RTL after Yosys has read it, and there the packer emits one record where the RTL run emits two (probe 1 of the workload). The RTL run and both netlists pass, so the difference lies in how the RTL is read, and the RTL is being changed so that both readings agree.
- Coverage counted the workload alone; the other bench runs were not yet listed in design.json.
- The drop is worst at the descriptor macros in the centre of the band, the farthest point from the M7 feed points and the densest load. The grid uses 8.5% of M5, 15.8% of M6 and 24.5% of M7 tracks, so there is room on every layer to strengthen it.
- The record row is written with ``--record`` once the figures stand.
