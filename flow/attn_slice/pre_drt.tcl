# CLOCK TRUNK RULE
# The trunk keeps its rule of double width and spacing through global routing, so
# that its guides leave room for it. At double width its joints with cell pins and
# vias are not rectangles on M4 and M5, which the kit forbids (Rect Only), and run
# T16's detailed route stalled at 81 violations, 75 of them such joints on the trunk.
# The trunk is routed in detail at the normal width with double spacing.
create_ndr -name clock_trunk_spacing -spacing {*2}
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    assign_ndr -ndr clock_trunk_spacing -net [$net getName]
    incr moved
  }
}
utl::info FLW 982 "detailed route: $moved clock trunk nets at double spacing and normal width"
