# expect: settings.halo
# A 20 um keep-out in front of the macro pins
set pin_halo 20.0
