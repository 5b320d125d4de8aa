source flow/common/kit.tcl
source flow/common/stage.tcl
source flow/common/scan.tcl

read_kit_liberty SS
