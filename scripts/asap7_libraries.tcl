proc asap7_libraries { corner } {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                  SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files $directory/asap7sc7p5t_[format $name $vt $corner]
    }
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    lappend files $directory/$macro.lib
  }
  foreach file $files {
    if { ![file readable $file] } {
      error "cannot read the library $file"
    }
  }
  return $files
}
