# Sourced by the flat timing and clock report scripts.

# The kit's clock gate gives its falling arc a condition that disables the default arc, so a gate
# held open by scan_en in shift passes no rising edge and its registers go untimed. Each Liberty
# file with that condition is read from a copy without it, written under folder.
proc read_libraries {files folder} {
  file mkdir $folder
  foreach file $files {
    if {[file extension $file] eq ".lib"} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
      if {[regsub -all $pattern $text {\1} text]} {
        set copy [file join $folder [file tail $file]]
        set channel [open $copy.[pid] w]
        puts -nonewline $channel $text
        close $channel
        file rename -force $copy.[pid] $copy
        set file $copy
      }
    }
    read_liberty $file
  }
}

# A SPEF whose names hold slashes declares another divider, which the reader must use for it.
proc read_parasitics {file args} {
  set channel [open $file]
  set divider /
  while {[gets $channel line] >= 0 && ![string match *D_NET* $line]} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $channel
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
