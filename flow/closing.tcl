# Clock tree, routing and fill settings

# Threads of the later stages, which the results depend on
set threads 8

# Clock trees. Low-Vt buffers of one drive family, with the wires estimated
# on the layer the trees are routed on.
set clock_wire_layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40

# Most registers sit behind clock gates, and a gate drives at most this many
set clock_gate_fanout 48

# Repair. The hold margin covers the step from estimated to extracted wires.
set hold_margin 15

# Routing. The router stops after 20 iterations: in the partition it held
# 3 violations from its 8th iteration on, at about 3.5 minutes an iteration,
# and the hold ECO's routing takes them up again.
# Global routing keeps back half of M2 and less of M3 and M5 than the stock
# quarter. With 0.25 on every layer the partition's global route used M2 to
# 45% but M4 to 22%, and the router's first iteration left 24,624
# violations, 15,789 of them on M2 (pin access, end-of-line and spacing); its
# first four iterations took 114 minutes. With half of M2 and a quarter of M3
# and M5 kept back, the partition's north edge overflowed by 26, where its
# pins stand one track apart on M3 and M5.
set routing_adjustments {M2 0.5 M3 0.15 M4 0.25 M5 0.15 M6 0.25 M7 0.25}
set route_end_iteration 20

# Fill. Decap cells are left out, since after routing they can break the
# spacing to signal wires.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set rc_rules $platform/rcx_patterns.rules

# Forwarded clocks: the output port, the tree it is tapped from, and how far
# ahead of that tree's mean register arrival the tap lies. With a lead of
# 40 ps the queue macros' read clocks reached 415 ps at SS at the top level,
# 130 ps after the partition's clk_tx registers, and the pin itself came
# about 15 ps after them. The output buffer and the tap's own wire take
# about 40 ps of the lead back, so 164 ps puts the pin about 80 ps ahead of
# the registers, near the top's delay from the pin to the macros.
set forwarded_clocks {}
if {$design eq "sut_port"} {
  set forwarded_clocks {{clk_tx_queue clk_tx_regs 164}}
}
