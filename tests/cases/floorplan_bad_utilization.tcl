# expect: settings.utilization
# The outline sized for 60% utilization
set utilization_target 0.60
