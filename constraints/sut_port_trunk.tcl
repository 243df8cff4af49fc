# Port partition, clk_fab trunk arrival

# Arrival of clk_fab at the partition's pin from the top level's trunk, in ps
# at each corner, as the top's clock-tree check measured it in the sixth
# pass (the ninth pass read 369.3 ps at SS). The plan's trunk budget is
# 380 ps.
set clock_trunk_arrival {SS 367.5 TT 290.7 FF 247.6}

# The trunk reaches the partition as a source latency, which the block's
# timing derates leave alone, so it carries their 5% here as its early and
# late values.
set clock_trunk_ocv 0.05
