# flow/config.mk's floorplan settings with a die larger than the frozen outline, which scripts/check_floorplan.py must refuse
export DIE_AREA = 0 0 2880 1800
export CORE_AREA = 16 10 2864 1790
export MFU_MACRO_STRIP = 40
export MFU_MACRO_CHANNEL = 60
export MAX_ROUTING_LAYER = met4
