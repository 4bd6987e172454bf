{
  "top": "hj_case",
  "clocks": [
    {"port": "clk", "period_ns": 1.0},
    {"port": "pclk", "period_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low"},
  "more_resets": [{"port": "presetn", "active": "low"}]
}
