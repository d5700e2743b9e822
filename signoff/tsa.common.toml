[platform]
lef = ["build/kit/tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement after synthesis"

[[allow]]
what = "unread_input"
names = ["csr_wdata[8]", "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]", "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"]
reason = "registers hold at most 16 bits and PAIR writes take the target from the low byte"

[[allow]]
what = "unread_input"
names = ["dmd_data[8]", "dmd_data[9]", "dmd_data[10]", "dmd_data[11]", "dmd_data[12]", "dmd_data[13]", "dmd_data[14]", "dmd_data[15]", "dmd_data[21]", "dmd_data[22]", "dmd_data[23]", "dmd_data[29]"]
reason = "bits of the demand word that the word format leaves unused"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr_cdc.ack_level", "u_csr_cdc.request_level", "u_init.init_done"]
reason = "levels of the four-phase register handshake and the core-ready level, each through two stages"

[[crossing]]
scheme = "qualified"
from = ["u_csr_cdc.hold_write", "u_csr_cdc.hold_wdata", "u_csr_cdc.hold_addr"]
reason = "held without reset while the request level is high, and captured by the core once the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_csr.access_rdata", "u_csr.access_error"]
reason = "loaded only when an access completes and held until the next access, and captured when the synchronised acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["csr_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the register-port reset synchroniser"
