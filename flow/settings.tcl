# floorplan, placement and routing settings of the stages and the floorplan check

# outline
set target_utilization 0.53
set target_aspect 1.6
set core_margin 2.16

# The die area was fixed at RTL freeze (the specification's 17,523.0 to 17,523.3 um2).
set die_area_frozen 17523.15
set die_area_tolerance 0.15

# window bank spine and macro keep-out
set pin_channel 14.04
set macro_halo 2.0

# pins and routing
set pin_layer_horizontal M4
set pin_layer_vertical M5
set min_routing_layer M2
set max_routing_layer M7
set min_clock_routing_layer M4

# placement
set place_density 0.65

# clock tree
set clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set sram_clock_buffer BUFx12_ASAP7_75t_L
set setup_margin 10
set hold_margin 10

# routing
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
