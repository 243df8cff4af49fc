{
  "top": "biberach_sut",
  "files": [
    "rtl/sut_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_fab", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_tx0", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "clk_tx1", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "clk_tx2", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "clk_tx3", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "clk_rx0", "period_ns": 0.941082, "target_ns": 0.941082},
    {"port": "clk_rx1", "period_ns": 0.941082, "target_ns": 0.941082},
    {"port": "clk_rx2", "period_ns": 0.941082, "target_ns": 0.941082},
    {"port": "clk_rx3", "period_ns": 0.941082, "target_ns": 0.941082}
  ],
  "reset": {"port": "rst_fab_n", "active": "low", "sync": false},
  "more_resets": [],
  "bench": null,
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
