# Pin sides and order

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $micron}]
set height [expr {double([$die yMax]) / $micron}]

proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc span {edge from to} {
  return [format "%s:%.2f-%.2f" $edge $from $to]
}

# North: fast ports west to east, and their reset in the middle
set ports {cpu gpu npu isp vid dsp}
set step [expr {0.9 * $width / [llength $ports]}]
foreach port $ports index {0 1 2 3 4 5} {
  set from [expr {0.05 * $width + $index * $step}]
  set_io_pin_constraint -pin_names [port_names fast_${port}_*] -region [span top $from [expr {$from + $step}]]
}
set_io_pin_constraint -pin_names [port_names port_rst_n] \
  -region [span top [expr {0.49 * $width}] [expr {0.51 * $width}]]

# West: scan at the south end, low-rate ports beside their pairs in the lower macro row, registers above
set_io_pin_constraint -pin_names [port_names scan_*] \
  -region [span left [expr {0.05 * $height}] [expr {0.25 * $height}]]
set_io_pin_constraint -pin_names [port_names low_*] \
  -region [span left [expr {0.25 * $height}] [expr {0.55 * $height}]]
set_io_pin_constraint -pin_names [port_names {ahb_* hclk hresetn}] \
  -region [span left [expr {0.55 * $height}] [expr {0.95 * $height}]]

# South: channel 0 west of the clock, channel 1 east of it
set_io_pin_constraint -pin_names [port_names ch0_*] \
  -region [span bottom [expr {0.05 * $width}] [expr {0.45 * $width}]]
set_io_pin_constraint -pin_names [port_names {clk_arb arb_rst_n div_*}] \
  -region [span bottom [expr {0.46 * $width}] [expr {0.54 * $width}]]
set_io_pin_constraint -pin_names [port_names ch1_*] \
  -region [span bottom [expr {0.55 * $width}] [expr {0.95 * $width}]]
