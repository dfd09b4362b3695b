# ==============================================================================
# crossings.tcl : bounds between clk_core and clk_cfg
# ==============================================================================

# Every path between the two clocks is bounded here, one crossing at a time,
# so that a new crossing shows up as an unbounded path rather than being
# hidden by a clock group.
set crossing_bound 800

# ------------------------------------------------------------------------------
# Request level, clk_cfg to clk_core
# ------------------------------------------------------------------------------

# The request is a level into a two-flop synchronizer, so only its skew to the
# held access fields matters, not the clock relation.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_cfg] -to [get_cells u_cfg_cdc.u_request_sync.stage1*]

# No hold relation exists between unrelated clocks at a synchronizer.
set_false_path -hold \
    -from [get_clocks clk_cfg] -to [get_cells u_cfg_cdc.u_request_sync.stage1*]

# ------------------------------------------------------------------------------
# Access fields, clk_cfg to clk_core
# ------------------------------------------------------------------------------

# Write enable, address and data are loaded before the request rises and held
# until the acknowledge returns. The core reads them only after the
# synchronized request, two clk_core edges later, so they need only arrive
# within the bound.
set access_fields [get_cells {u_cfg_if.request_we* u_cfg_if.request_addr* u_cfg_if.request_wdata*}]
set_max_delay $crossing_bound -ignore_clock_latency \
    -from $access_fields -to [get_clocks clk_core]

# The fields are stable whenever the core samples them, so hold does not apply.
set_false_path -hold -from $access_fields -to [get_clocks clk_core]

# ------------------------------------------------------------------------------
# Acknowledge level, clk_core to clk_cfg
# ------------------------------------------------------------------------------

# The acknowledge is a level into a two-flop synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_core] -to [get_cells u_cfg_cdc.u_acknowledge_sync.stage1*]

# No hold relation exists between unrelated clocks at a synchronizer.
set_false_path -hold \
    -from [get_clocks clk_core] -to [get_cells u_cfg_cdc.u_acknowledge_sync.stage1*]

# ------------------------------------------------------------------------------
# Read data, clk_core to clk_cfg
# ------------------------------------------------------------------------------

# Read data is loaded with the acknowledge and held while it stays high. The
# register port takes it only after the synchronized acknowledge.
set read_data [get_cells u_regs.acknowledge_rdata*]
set_max_delay $crossing_bound -ignore_clock_latency \
    -from $read_data -to [get_clocks clk_cfg]

# Held data has no hold relation to the capturing clock.
set_false_path -hold -from $read_data -to [get_clocks clk_cfg]

# ------------------------------------------------------------------------------
# Core reset into clk_cfg
# ------------------------------------------------------------------------------

# The synchronized core reset is a level into a two-flop synchronizer on the
# register-port side.
set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_clocks clk_core] -to [get_cells u_cfg_cdc.u_core_reset_sync.stage1*]

# No hold relation exists between unrelated clocks at a synchronizer.
set_false_path -hold \
    -from [get_clocks clk_core] -to [get_cells u_cfg_cdc.u_core_reset_sync.stage1*]
