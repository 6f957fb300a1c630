# flow/config.mk's floorplan settings with the starting utilization raised to 50%, which scripts/check_floorplan.py must refuse
export CORE_UTILIZATION = 50
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 10 10 16 16
export MFU_MACRO_STRIP = 40
export MFU_MACRO_CHANNEL = 60
export MAX_ROUTING_LAYER = met4
