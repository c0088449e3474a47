# Every plain flip-flop becomes the scan flip-flop of the same drive and
# threshold, under its own name. The reset synchronizer's flops stay, as no
# scan flop has an asynchronous reset. Until the chains are stitched after
# global placement, each scan input reads the flop's own output.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }

  set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $master "${name}_scan"]
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}

utl::info FLW 921 "$swapped flip-flops swapped for scan flip-flops"
