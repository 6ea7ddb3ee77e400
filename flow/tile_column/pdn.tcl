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
# The SRAMs block M1 to M4 only, so the core's M5 and M6 straps cross them and drop onto their
# M4 supply pins. Every macro of the partition is unrotated or mirrored.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} -default
add_pdn_connect -grid sram -layers {M4 M5}
