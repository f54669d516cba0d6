# every flop becomes SDFHx1 of its own Vt; SDFH has only QN, as DFFHQN, so the data path keeps its sense
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0

foreach flop [$block getInsts] {
  set master [$flop getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  regexp {_ASAP7_75t_\w+$} [$master getName] flavor
  set scan_master [[ord::get_db] findMaster SDFHx1$flavor]
  set name [$flop getName]
  $flop rename ${name}_unscanned
  set scan_flop [odb::dbInst_create $block $scan_master $name]

  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    [$flop findITerm $pin] disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # until the chains are stitched, each flop shifts into itself so SI carries the load of its chain link
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]

  odb::dbInst_destroy $flop
  incr swapped
}

puts "scan swap: $swapped flops to SDFHx1"
