source [file join [file dirname [info script]] geometry.tcl]

# MACRO GROUPS
# Line buffer banks 0-3 south-west and 4-7 south-east, staging columns 0-3 north-west and 4-7 north-east.
dict for {name place} $::slu::places {
  lassign $place x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
foreach inst [concat [dict values $::slu::banks] [dict values $::slu::columns]] {
  $inst setPlacementStatus FIRM
}
