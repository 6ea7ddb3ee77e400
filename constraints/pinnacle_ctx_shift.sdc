set sdc_mode shift
source [file join [file dirname [info script]] pinnacle_ctx.sdc]
