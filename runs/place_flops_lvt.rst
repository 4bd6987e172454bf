Flops held to LVT
=================

Synthesis mapped eight flops to SLVT, on the packer's record counter (``u_pack.remaining``), the
relinker's state and the probe's rotate select. The plan keeps flops and the clock tree in LVT.
SLVT flops are now barred in synthesis and in the layout flow.

A first fix also held every flop under ``set_dont_touch`` through placement repair, so that
repair could not swap their threshold. That left 17 slew violations, up to 585 ps against the
320 ps limit, on flop outputs with large fanout such as ``u_egress.m_match_tdata[72]``, since
repair may then neither size the flop nor split its net. The flops are now free during repair,
and any flop that repair turns SLVT is put back to LVT after it; in this run none was.

=================================== ============== ============== ============
Figure                              SLVT flops     LVT flops held LVT, sized
=================================== ============== ============== ============
SLVT flops                          8              0              0
Slew violations                     (not counted)  17             0
Worst setup slack at SS (ideal)     +0.055 ns      +0.056 ns      +0.078 ns
SLVT share of placed cells          2.0%           1.7%           3.2%
Placed cells (without taps)         14,695         14,671         14,949
=================================== ============== ============== ============

After the fix the worst setup path runs from ``u_bucket_bank0.u_ram/rd_out[27]`` through the key
compare, the match count's adders and the hold decision to ``u_ctrl.hold_records``, arriving at
806 ps for +78 ps of slack. It leaves the bucket channel in the read cycle, where the plan
captures the compare result inside the channel, so it is the path to watch once the clock tree
and real wires are in. The ports keep 125 ps (tuple input), 139 ps (tuple ready), 297 ps (match
ready) and 251 ps (match output) after their budgets, with ideal clocks.
