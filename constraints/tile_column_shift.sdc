set sdc_mode shift
source [file join [file dirname [info script]] tile_column.sdc]
