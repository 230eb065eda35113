# Non-default rules off for a global route and on again for the detailed route

proc rules_off {block} {
  set rule_nets {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      lappend rule_nets $net $rule
      $net setNonDefaultRule NULL
    }
  }
  return $rule_nets
}

proc rules_on {rule_nets} {
  foreach {net rule} $rule_nets {
    $net setNonDefaultRule $rule
  }
}
