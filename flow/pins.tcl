# ----------------------------------------------------------------------
# pins.tcl   Ports on their edges, candidates on the notch
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage 5_pdn

set block [ord::get_db_block]
lassign [outline] width height notch_x notch_y

# ----------------------------------------------------------------------
# Ports by group
# ----------------------------------------------------------------------

array set group_ports {}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set found 0
  foreach group $pin_groups {
    lassign $group patterns edge
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend group_ports($edge,$patterns) $port
        set found 1
        break
      }
    }
    if {$found} {
      break
    }
  }
  if {!$found} {
    error "port $port belongs to no pin group"
  }
}

# ----------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------

# The notch's inner edges are die edges, but place_pins does not offer
# them, so these pins are placed one by one, alternately on the east-facing
# edge (M4) and the north-facing edge (M5), outwards from the inside corner.
# A pin centred on the edge would stick into the notch, so each lies wholly
# inside the die with its outer end on the edge.
set corner_gap 2.0

foreach group $pin_groups {
  lassign $group patterns edge
  if {$edge ne "notch"} {
    continue
  }
  set ports [lsort -dictionary $group_ports($edge,$patterns)]
  set count [llength $ports]
  set room  [expr {$corner_gap + ($count + 1) / 2 * $pin_notch_pitch}]
  if {$room > $pin_notch_span} {
    error "$count notch pins need [format %.1f $room] um, over $pin_notch_span um"
  }
  set index 0
  foreach port $ports {
    set offset [expr {$corner_gap + ($index / 2) * $pin_notch_pitch}]
    if {$index % 2 == 0} {
      set x [expr {$notch_x - $pin_length / 2.0}]
      set y [on_track [expr {$notch_y + $offset}]]
      place_pin -pin_name $port -layer $pin_layer_horizontal -location [list $x $y] \
        -pin_size [list $pin_length $pin_width]
    } else {
      set x [on_track [expr {$notch_x + $offset}]]
      set y [expr {$notch_y - $pin_length / 2.0}]
      place_pin -pin_name $port -layer $pin_layer_vertical -location [list $x $y] \
        -pin_size [list $pin_width $pin_length]
    }
    incr index
  }
}

# ----------------------------------------------------------------------
# Outer edges
# ----------------------------------------------------------------------

foreach group $pin_groups {
  lassign $group patterns edge from to
  if {$edge eq "notch"} {
    continue
  }
  if {$edge in {left right}} {
    set size $height
  } else {
    set size $width
  }
  set region [format "%s:%.3f-%.3f" $edge [expr {$from * $size}] [expr {$to * $size}]]
  set_io_pin_constraint -pin_names $group_ports($edge,$patterns) -region $region
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

save_stage 6_pins
