upf_version 2.0
set_design_top rxpt_top

# SUPPLY PORTS AND NETS
# VDD_RX is switched by the package regulator, so the block has no switch.
create_supply_port VDD -direction in
create_supply_port VDD_RX -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_RX
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_RX -ports VDD_RX
connect_supply_net VSS -ports VSS

# POWER DOMAINS
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

create_power_domain PD_TOP -elements {.}
create_power_domain PD_TILE -elements $tiles

set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_TILE -primary_power_net VDD_RX -primary_ground_net VSS

# POWER STATES
add_port_state VDD -state {ON 0.70}
add_port_state VDD_RX -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GND 0.00}

create_pst rxpt_pst -supplies {VDD VDD_RX VSS}
add_pst_state RUN -pst rxpt_pst -state {ON ON GND}
add_pst_state TILES_OFF -pst rxpt_pst -state {ON OFF GND}

# ISOLATION
# Every tile output already passes an AND2 clamp in the RTL, placed in PD_TOP
# on VDD, so each strategy names those clamps and no cell is inserted. Each
# tile has its own enable (clamp_pass, low to clamp). The list below follows
# rxpt_top and must change with LANES_PER_TILE (16) and TILE_SCAN_CHAINS (7).
set lanes 16
set outputs [list \
  fe_pi_code     u_code_clamp       [expr {$lanes * 7}] \
  tile_err       u_err_clamp        10 \
  rt_arrival_max u_arrival_clamp    8 \
  rt_found_all   u_found_clamp      1 \
  rt_locked_all  u_locked_clamp     1 \
  rt_lane_error  u_lane_error_clamp 1 \
  rb_ack         u_ack_clamp        1 \
  rb_rdata       u_rdata_clamp      32 \
  scan_out       u_scan_clamp       7 \
]

for {set tile 0} {$tile < 8} {incr tile} {
  set clamps {}

  foreach {port clamp width} $outputs {
    for {set bit 0} {$bit < $width} {incr bit} {
      set index [expr {$tile * $width + $bit}]
      if {$width == 1} {
        set pin "u_tile_$tile/$port"
      } else {
        set pin "u_tile_$tile/$port\[$bit\]"
      }
      lappend clamps [list "$clamp\[$index\]/u_gate" $pin]
    }
  }

  # adapter words, clamped inside the tile's output stage
  for {set bit 0} {$bit < $lanes * 16} {incr bit} {
    lappend clamps [list "u_output_stage\[$tile\]/g_bit\[$bit\]/u_clamp/u_gate" "u_tile_$tile/ad_data\[$bit\]"]
  }

  set_isolation iso_tile_$tile -domain PD_TILE \
    -elements [list u_tile_$tile] \
    -applies_to outputs \
    -clamp_value 0 \
    -isolation_power_net VDD \
    -isolation_ground_net VSS \
    -instance $clamps

  set_isolation_control iso_tile_$tile -domain PD_TILE \
    -isolation_signal "clamp_pass\[$tile\]" \
    -isolation_sense low \
    -location parent
}
