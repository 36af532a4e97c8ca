{
 "top": "power_case",
 "clocks": [{"port": "clk", "period_ns": 10.0, "target_ns": 10.0}],
 "macros": []
}
