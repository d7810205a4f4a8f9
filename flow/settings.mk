# ============================================================================
# settings.mk : flow settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN                 = tnr
export THREADS                = 8
export PLACE_DONT_USE         = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CLOCK_PERIOD_PS        = 889
export CLOCK_GATE_MIN_WIDTH   = 8
export ABC_DRIVER_CELL        = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF            = 3.898
export TIE_HIGH_CELL          = TIEHIx1_ASAP7_75t_L H
export TIE_LOW_CELL           = TIELOx1_ASAP7_75t_L L
export SYNTH_DONT_USE         = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export CORE_UTILIZATION       = 54
export DIE_ASPECT             = 2
# The margin is a whole number of rows and of M4 tracks (45 x 48 nm), so the
# SRAM pins stay on M4 tracks with the macros flush with the core edge.
export CORE_MARGIN            = 2.16
export MACRO_CHANNEL          = 15
export MACRO_HALO             = 2
export TAP_DISTANCE           = 25
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PIN_LAYER_HORIZONTAL   = M4
export PIN_LAYER_VERTICAL     = M5

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
export SCAN_CHAINS            = 8
export LOCKUP_CELL            = DLLx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.58
export SLVT_LIMIT_PCT         = 28
export SETUP_MARGIN_PS        = 0
export HOLD_MARGIN_PS         = 10
export REPAIR_TNS_PCT         = 20
export REPAIR_MAX_ITERATIONS  = 100

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
export CTS_BUFFER             = BUFx12_ASAP7_75t_L
export CTS_DELAY_BUFFER       = BUFx4_ASAP7_75t_L
export CTS_CLOCK_LAYER        = M5
export CTS_BALANCE_PS         = 5
export CTS_PAD_LIMIT          = 30
# Gated groups aim this far ahead of the free registers' mean at the tree
# stage, since routing moves them later (flow/cts.tcl).
export CTS_GATE_OFFSET_PS     = 13
export CTS_GATE_LARGE         = 1000
export CTS_LARGE_OFFSET_PS    = 5
export CTS_GATE_FAST          = ICGx2_ASAP7_75t_L
export CTS_HOLD_MARGIN_PS     = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Capacity held back from global routing on each layer. With 0.25 on every
# layer the router put 35% usage on M2 and 32% on M3 against under 5% on M5
# to M7, and detailed routing left 19,294 markers after its first pass, most
# on M2 (run cts_route). These values halve the M2 demand for 1% more wire
# (run route_adjust, judged at global route).
export ROUTE_LAYER_ADJUSTMENT = M2 0.7 M3 0.6 M4 0.4 M5 0.2 M6 0.2 M7 0.1
# Detailed routing is most of the stage's run time; it gets its own pinned
# thread count, and the stage its own time-out.
export ROUTE_THREADS          = 12
export ROUTE_TIMEOUT_S        = 14400
export HOLD_ROUNDS            = 5
# Hold margins at global route are the ECO's on the extracted database plus
# the drift from global route to extraction (run port_hold: hold at the
# fast corner 4.6 ps at global route and 2.4 ps extracted), so that the ECO
# rarely needs new cells.
export ROUTE_HOLD_MARGIN_PS   = 16
export SRAM_ROUTE_HOLD_PS     = 26
export ROUTE_ITERATIONS       = 64
# 1: what flavour swaps leave failing is repaired with new cells on the
# routed database and routed again (flow/eco.tcl, flow/eco_route.tcl).
# 0: the ECO stage stops after the swaps.
export ECO_ROUTE              = 1
# Extra hold margin of paths from inputs at global route, on top of
# ROUTE_HOLD_MARGIN_PS (flow/route.tcl, lower_input_hold_budgets). Global
# route put one scan_in path 21 ps better than extraction (run rebuild).
export PORT_HOLD_MARGIN_PS    = 20
# Hold margins of the ECO on the routed, extracted database, 3 ps above the
# specification's to cover the global-route estimate of the new nets.
export ECO_HOLD_MARGIN_PS     = 13
export ECO_SRAM_HOLD_PS       = 23
# Time given to the flavour swaps before the repair with routing takes over.
export ECO_SWAP_LIMIT_S       = 600
# Router passes of the ECO, and router runs after a stop on DRT-1231.
export ECO_ROUTE_ITERATIONS   = 20
export ECO_ROUTE_ATTEMPTS     = 3
# 1: the ECO's router routes every signal net again from its route guides,
# 0: only the nets whose wires the ECO removed (flow/eco.tcl).
export ECO_REROUTE_ALL        = 1
# SRAM inputs get buffers at the pins at global route and in the ECO, for
# the larger hold margin of the specification (sizes and margins). Pins with
# less setup slack than the floor are left to the resizer.
export SRAM_SETUP_FLOOR_PS    = 40
export SRAM_HOLD_BUFFER       = BUFx2_ASAP7_75t_L
# Each port other than the clocks gets a buffer of this cell at placement.
export PORT_BUFFER            = BUFx2_ASAP7_75t_L
# Margins of slew and capacitance repair at placement and global route, in
# percent of the limit: extraction read up to 1.8% over the slew limit
# where the flow's estimate had met it (run full_pass).
export SLEW_MARGIN_PCT        = 10
export CAP_MARGIN_PCT         = 10
# The placer wants fillers of each threshold voltage in use (DPL-0050
# without the SLVT ones).
export FILL_CELLS             = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                                FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
                                FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# Port budgets of the hand-off SDC count from these registers. They are
# named here rather than picked as the nearest to the mean clock arrival,
# because two builds whose arrivals differed by under 1 ps picked different
# registers. The stage stops if one drifts further than the limit from the
# mean at either corner.
export HANDOFF_REFERENCE_CLK      = u_blend.dividend_chroma[7]_reg/CLK
export HANDOFF_REFERENCE_AXIL_CLK = u_axil.axil_rdata[12]_reg/CLK
export HANDOFF_REFERENCE_LIMIT_PS = 4
