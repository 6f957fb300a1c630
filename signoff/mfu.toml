include = ["signoff/mfu.limits.toml", "signoff/mfu.power.toml"]
design = "design.json"

# the flow's variant whose results are judged: signoff run signoff/mfu.toml -D variant=NAME
[vars]
variant = "base_eco4"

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
reason = "held registers, loaded only while their own domain is out of reset and the handshake is idle, so that they are stable whenever the other side samples them, also after a reset has dropped the request or acknowledge"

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

# inputs that the function does not read
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers sit at word addresses, and the interface ignores the byte offset"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "a transfer starts in its setup phase, and APB3 always follows it with the access phase, so apb_penable adds nothing"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no writable register is wider than 11 bits, and wider write data is ignored"

[[allow]]
what = "unread_input"
names = ["model_data[56]", "model_data[57]", "model_data[58]", "model_data[59]", "model_data[60]", "model_data[61]", "model_data[62]", "model_data[63]"]
reason = "a model frame carries 24-bit values in the low bits of each 32-bit word, and no field of the upper word uses bits 31:24"

# scan, added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after floorplan and the chains are stitched after global placement"

# registers that flat synthesis does not keep under their RTL names (runs rtltest, flat9)
[[retimed]]
registers = ["g_lane[5].u_lane.partial1[47]", "g_lane[5].u_lane.partial1[44]", "g_lane[4].u_lane.partial1[47]", "g_lane[4].u_lane.partial1[44]", "g_lane[3].u_lane.partial1[47]", "g_lane[3].u_lane.partial1[44]", "g_lane[2].u_lane.partial1[47]", "g_lane[2].u_lane.partial1[44]", "g_lane[1].u_lane.partial1[47]", "g_lane[1].u_lane.partial1[44]", "g_lane[0].u_lane.partial1[47]", "g_lane[0].u_lane.partial1[44]", "solver_command[38]", "solver_command[18]", "solver_command[11]", "solver_command[10]", "g_bank[1].u_bank.write_data[31]", "u_fetch.stage2[239]", "g_bank[2].u_bank.write_data[23]", "g_lane[4].u_lane.partial1[87]", "g_lane[5].u_lane.partial1[87]", "g_lane[3].u_lane.partial1[87]", "g_lane[2].u_lane.partial1[87]", "g_lane[1].u_lane.partial1[87]", "g_lane[0].u_lane.partial1[87]", "solver_command[84]", "solver_command[78]", "solver_command[75]", "solver_command[14]", "solver_command[13]", "solver_command[12]", "u_reciprocal.seed[10]", "command[103]", "command[104]", "command[105]", "g_lane[0].u_lane.step_next[51]", "g_lane[0].u_lane.step_next[52]", "u_fetch.stage2[166]", "g_lane[0].u_lane.step[52]", "u_fetch.stage2[165]", "g_bank[3].u_bank.write_data[23]", "g_bank[3].u_bank.write_data[29]", "g_bank[2].u_bank.write_data[29]", "g_bank[1].u_bank.write_data[23]", "g_bank[1].u_bank.write_data[29]", "g_bank[0].u_bank.write_data[23]", "g_bank[0].u_bank.write_data[29]", "g_lane[0].u_lane.step[51]", "command[150]", "u_fetch.stage1[239]", "g_bank[3].u_bank.write_data[31]", "g_bank[2].u_bank.write_data[31]", "g_bank[0].u_bank.write_data[31]", "u_fetch.stage1[166]", "u_fetch.stage1[165]"]
reason = "flat synthesis (Yosys opt_merge and opt_dff) keeps one register where several have the same next state and none where a register holds a constant: copies of the sign bit in the fetch's write data and pipeline, and in the solver's commands, bits of the lanes' partial-product rows and one bit of the reciprocal's seed; which of the two happened to each register was not read"
