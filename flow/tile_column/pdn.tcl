# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails with M2 followpins, M5 and M6 straps. The M6 straps are the partition's supply pins,
# where the top's grid joins it.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Nearly all of the drop lies below M5, in the single-row via stacks down to the followpins and
# along the rails to the row ends beside the SRAMs, where the bank read registers and the SRAM
# clock buffers sit. The M5 pitch of 1.8 um keeps every row end within one pitch of a stack.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs block M1 to M4 only, so M5 straps cross them and drop onto their M4 supply pins, and
# the core's M6 straps join those. Every macro of the partition is unrotated or mirrored.
# Over the bank SRAMs the M5 straps are at 5.4 um and not at the core's 1.8 um. M5 is the only
# vertical layer there, and the write data of both pixel buffers runs from the gather logic down
# over the CDEF and stripe stacks, where the denser straps held global routing in congestion
# rounds for 43 minutes (see the run records).
# The bank grid has no halo. With a halo of 2 um the core's straps and their M2 vias stopped short
# of the macro, so the rows above each stack were fed along their rails alone, and the drop rose
# from 0.29% to 0.48%.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -orient {R0 MY} \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The context SRAM keeps the core's straps.
define_pdn_grid -name context_sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} \
  -default
add_pdn_connect -grid context_sram -layers {M4 M5}
