# expect: settings.layers
# Signals allowed up to TopMetal1
set signal_layer_max TopMetal1
