# written by scripts/mutant_draws.py from the reports of sign-off's mutant check
configuration,seed,verdict,all_caught,all_drawn,control_caught,control_drawn,survivors
hj_slice_1066,1,pass,30,30,20,20,""
hj_slice_1066,2,pass,30,30,20,20,""
hj_slice_1066,3,pass,30,30,20,20,""
hj_slice_1066,4,pass,30,30,19,20,"control rtl/hj_regs.v:308: u_regs.status_acknowledge_synced inverted in '~status_acknowledge_synced', in the logic of u_regs.snapshot"
hj_slice_1066,5,pass,29,30,20,20,"all rtl/hj_desc.v:188: u_desc.sweep_row[5] inverted (Yosys's $dff, pin Q, bit 5 of 7)"
hj_slice_1066,6,pass,29,30,19,20,"all rtl/hj_regs.v:242: u_regs.status_release stuck at 1 ## control rtl/hj_egress.v:90: u_egress.skid_valid stuck at 0 in '~skid_valid', in the logic of u_ctrl.egress_idle"
hj_slice_1066,7,pass,30,30,20,20,""
hj_slice_1066,8,pass,30,30,19,20,"control rtl/hj_regs.v:242: '~status_request_synced' stuck at 1 in 'status_acknowledge & ~status_request_synced', in the logic of u_regs.status_release"
hj_slice_1066,9,pass,30,30,20,20,""
hj_slice_1066,10,pass,28,30,19,20,"all rtl/hj_append.v:122: u_append.slot[2] stuck at 1 in 'slot == index', in the logic of u_append.staging (Yosys's $eq, pin A, bit 2 of 3) ## all rtl/hj_pack.v:238: u_pack.empty stuck at 1 in '(pending_count == 2'd0) & ~opened & ~stage_valid & empty', in the logic of u_ctrl.pack_idle ## control rtl/hj_ctrl.v:234: u_ctrl.probe_count[24] stuck at 0 in 'probe_count <= probe_count + 32'd1;', in the logic of u_ctrl.probe_count (Yosys's $mux, pin A, bit 24 of 32)"
