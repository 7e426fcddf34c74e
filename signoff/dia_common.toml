# MODES
[[mode]]
name = "func_on"
sdc = ["constraints/dia_func_on.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/dia_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dia_shift.sdc"]

# MACROS
# Run-time copies of the kit's views with the clock-pin internal power zeroed,
# so each macro counts exactly the specified power under [power].
[[macro]]
name = "fakeram_256x128"
lib = { typical = "build/views/fakeram_256x128.lib" }
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["rtl/models/fakeregfile_128x64.v"]

# SHIFT-MODE PORTS
# The specification budgets the ports in the functional modes only. In shift
# both clocks run at 10 ns, so the data ports keep their functional budgets
# and the scan ports get 40% of the period on each side.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["fill_valid", "fill_ready", "fill_data", "inv_valid", "inv_ready", "inv_data"]
modes = ["shift"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["eg_valid", "eg_ready", "eg_data"]
modes = ["shift"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata", "apb_prdata", "apb_pready", "apb_pslverr"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the region chains leave through clamps of their own"

# RESERVED BITS
[[allow]]
what = "unread_input"
names = ["fill_data[62]", "fill_data[63]", "fill_data[64]", "fill_data[65]", "fill_data[66]", "fill_data[67]", "fill_data[68]", "fill_data[69]", "fill_data[70]", "fill_data[71]", "fill_data[72]", "fill_data[73]", "fill_data[74]", "fill_data[75]", "fill_data[76]", "fill_data[77]", "fill_data[78]", "fill_data[79]", "fill_data[80]", "fill_data[81]", "fill_data[82]", "fill_data[83]", "fill_data[84]", "fill_data[85]", "fill_data[86]", "fill_data[87]", "fill_data[88]", "fill_data[89]", "fill_data[90]", "fill_data[91]", "fill_data[92]", "fill_data[93]", "fill_data[94]", "fill_data[95]", "inv_data[76]", "inv_data[77]", "inv_data[78]", "inv_data[79]", "inv_data[80]", "inv_data[81]", "inv_data[82]", "inv_data[83]", "inv_data[84]", "inv_data[85]", "inv_data[86]", "inv_data[87]", "inv_data[88]", "inv_data[89]", "inv_data[90]", "inv_data[91]", "inv_data[92]", "inv_data[93]", "inv_data[94]", "inv_data[95]"]
reason = "reserved request bits, ignored on input (interface specification, section Request fields)"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word-addressed and no writable field lies above bit 7 (interface specification, section Registers)"

[[allow]]
what = "constant_output"
names = ["eg_data[142]", "eg_data[143]", "eg_data[144]", "eg_data[145]", "eg_data[146]", "eg_data[147]", "eg_data[148]", "eg_data[149]", "eg_data[150]", "eg_data[151]", "eg_data[152]", "eg_data[153]", "eg_data[154]", "eg_data[155]", "eg_data[156]", "eg_data[157]", "eg_data[158]", "eg_data[159]"]
reason = "reserved egress message bits, driven 0 (interface specification, section Request fields, eg_data)"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["apb_presetn", "rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers, so the resets drive the flops directly during shift"

[[crossing]]
scheme = "synchroniser"
from = ["pm_sleep_req"]
to = ["u_sleep_sync.first_stage"]
reason = "asynchronous sleep request from the power controller"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack", "u_apb.req"]
reason = "the APB bridge's request and acknowledge levels cross between apb_pclk and clk"

[[crossing]]
scheme = "reset"
from = ["apb_presetn"]
to = ["u_rst_sync_apb.first_stage", "u_rst_sync_apb.second_stage", "u_rst_sync_apb_clk.first_stage", "u_rst_sync_apb_clk.second_stage"]
modes = ["func_on", "func_off"]
reason = "asynchronous assertion, synchronized release in each clock domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage", "u_rst_sync.second_stage", "u_rst_sync_pclk.first_stage", "u_rst_sync_pclk.second_stage"]
modes = ["func_on", "func_off"]
reason = "asynchronous assertion, synchronized release in each clock domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.response_error", "u_apb.response_rdata", "u_apb.held_write", "u_apb.held_wdata", "u_apb.held_address"]
reason = "held in the sending domain while the request or acknowledge level is up, and taken only after that level has passed its synchronizer"
