# Patch shapes of the detailed router: the small rectangles in a wire's path
# (RECT in DEF) with which it extends a metal end over a via, among others.
# R09's detailed route wrote 197,259 of them. Its ECO database of the third
# application had none, and its GDS broke V1.M2.EN.2 (M2 enclosure of V1) over
# the whole die: that stage extracted the block in the session that routed it
# and saved the database afterwards, and extract_parasitics removes every
# patch shape from the database it reads (197,259 before it, 0 after, on R09's
# detailed route). No stage saves a database after extraction now, and the
# final stage checks that the patch shapes are there.
proc count_patches {block} {
  set patches 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op == $::odb::dbWireDecoder_RECT} {
        incr patches
      }
    }
  }
  return $patches
}

# On its own: PATCH_DATABASE=path openroad -exit flow/patches.tcl fails on a
# routed database without patch shapes.
if {[info exists ::env(PATCH_DATABASE)]} {
  read_db $::env(PATCH_DATABASE)
  set patches [count_patches [ord::get_db_block]]
  puts "patch shapes: $patches"
  if {$patches == 0} {
    error "$::env(PATCH_DATABASE) has no patch shapes"
  }
}
