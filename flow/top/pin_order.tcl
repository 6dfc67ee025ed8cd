# Pin order of lakeshore_mdp, each list from west to east (tclsh pin_order.tcl prints it)

# South edge: ingest at the west end, then the eight record buses interleaved field by field,
# each field with the bits of lanes 0 to 7 in order, then valid and credit
set south_pins {}
foreach {port width} {in_valid 1 in_ready 1 in_sop 1 in_eop 1 in_feed 4 in_bytes 5 in_data 128} {
  if {$width == 1} {
    lappend south_pins $port
    continue
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_pins "$port\[$bit\]"
  }
}
foreach {port width} {rec_instrument 256 rec_order_ref 512 rec_price 512 rec_quantity 256 rec_header 256 \
                      rec_valid 8 rec_credit 8} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend south_pins "$port\[$bit\]"
  }
}

# North edge, centre: clocks, resets, scan control and the top's own chains 32 to 35
set north_centre_pins {clk_core scan_clk rst_n rst_core_n rst_cfg_n clk_phase scan_mode scan_en}
for {set chain 32} {$chain < 36} {incr chain} {
  lappend north_centre_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

# North edge, west of the centre: AXI4-Lite write channels
set north_axi_write_pins {axi_awvalid axi_awready}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_axi_write_pins "axi_awaddr\[$bit\]"
}
lappend north_axi_write_pins axi_wvalid axi_wready
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_axi_write_pins "axi_wdata\[$bit\]"
}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend north_axi_write_pins "axi_wstrb\[$bit\]"
}
lappend north_axi_write_pins axi_bvalid axi_bready "axi_bresp\[0\]" "axi_bresp\[1\]"

# North edge, east of the centre: AXI4-Lite read channels
set north_axi_read_pins {axi_arvalid axi_arready}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend north_axi_read_pins "axi_araddr\[$bit\]"
}
lappend north_axi_read_pins axi_rvalid axi_rready
for {set bit 0} {$bit < 32} {incr bit} {
  lappend north_axi_read_pins "axi_rdata\[$bit\]"
}
lappend north_axi_read_pins "axi_rresp\[0\]" "axi_rresp\[1\]"

# North edge, above each lane: its four chains
for {set lane 0} {$lane < 8} {incr lane} {
  set north_lane_pins($lane) {}
  for {set chain [expr {4 * $lane}]} {$chain < 4 * $lane + 4} {incr chain} {
    lappend north_lane_pins($lane) "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  puts "# south, west to east"
  puts [join $south_pins \n]
  puts "# north, west to east"
  for {set lane 0} {$lane < 4} {incr lane} {
    puts [join $north_lane_pins($lane) \n]
  }
  puts [join [concat $north_axi_write_pins $north_centre_pins $north_axi_read_pins] \n]
  for {set lane 4} {$lane < 8} {incr lane} {
    puts [join $north_lane_pins($lane) \n]
  }
}
