set sdc_mode func
source [file join [file dirname [info script]] pinnacle_ctx.sdc]
