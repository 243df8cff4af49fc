# Tester reference of the top's own pins

# Return the words that time a pin against the register nearest the clock's
# mean arrival. Flat timing names the register that the top level alone
# picks, since the mean over the flat design also counts the partitions'
# registers, which the top's own timing sees only through their views.
proc tester_reference {clock} {
  set name TESTER_REFERENCE_$clock
  if {[info exists ::env($name)]} {
    set pin [get_pins -quiet $::env($name)]
    if {$pin eq ""} {
      error "tester reference $::env($name) of $clock matches no pin"
    }
    return [list -clock $clock -reference_pin $pin]
  }
  return [at_mean_arrival $clock]
}
