# Slow-corner Liberty for every layout stage

set lib_dir $platform_dir/lib/NLDM
foreach flavor $vt_flavors {
  foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${flavor}VT_${corner}_nldm_*.lib*]] {
    if {![string match *FAKE* $lib]} {
      read_liberty $lib
    }
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
