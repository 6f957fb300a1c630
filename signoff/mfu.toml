include = ["signoff/mfu.limits.toml", "signoff/mfu.power.toml"]
design = "design.json"

# the flow's variant whose results are judged: signoff run signoff/mfu.toml -D variant=NAME
[vars]
variant = "base"

[files]
synth = "build/flow/results/sky130hd/mfu/$variant/1_2_yosys.v"
odb = "build/flow/results/sky130hd/mfu/$variant/6_final.odb"
gds = "build/flow/results/sky130hd/mfu/$variant/6_final.gds"

# run-time views from scripts/kit_setup.py
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["flow/mfu.sdc"]
vars = { MFU_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/mfu.sdc"]
vars = { MFU_MODE = "shift" }

# the SRAM limits address and mask slew to 0.04 ns, which no cell meets at the slow corner
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/wmask0*", "*u_macro/addr1*"]
reason = "the macro's Liberty sets 0.04 ns on address and mask pins, which no kit cell meets at the slow corner; the run-time copy holds them to the macro library's default of 0.5 ns, and the SDC's 1.5 ns applies here"

# core and APB handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.request", "u_core_registers.acknowledge", "u_core_registers.status_levels", "u_core_reset.second_stage"]
reason = "request and acknowledge of the four-phase handshake, status levels and the core's synchronized reset, each into mfu_synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.request_write", "u_apb_registers.request_address", "u_apb_registers.request_data", "u_core_registers.response_data"]
reason = "held registers, loaded only while the handshake is idle and stable while the request or acknowledge is high"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn", "tlm_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through mfu_reset_synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_presetn", "tlm_rst_n"]
modes = ["shift"]
reason = "test_mode hands each reset to its pin, past the reset synchronizer, so that the tester controls it"

# scan, added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after global placement"
