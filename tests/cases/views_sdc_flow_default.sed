# the SDC as release 1.1 delivered it: without MFU_MODE it takes the flow's own mode
s/^  set mode func$/  set mode flow/
