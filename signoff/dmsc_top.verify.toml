# Coverage exclusions and extra benches of the top

[[coverage.exclude]]
module = "dmsc_part_bank"
text = ["if (!written) begin"]
reason = "newest_row is called only from the assertions on a coefficient read, and with written low it returns -1, which no read row matches, so reaching the arm fails the bench"

# Ports the design leaves unread on purpose
[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "csr_addr is a byte address of word registers, and the interface notes (Register port) ignore its bits 1..0"

# Clock-domain crossings between reg_clk and clk, all in u_cfg_cdc, and the raw resets
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.transfer_req_reg", "u_cfg_cdc.transfer_ack", "u_cfg_cdc.clear_req_reg", "u_cfg_cdc.clear_ack", "u_cfg_cdc.status[*]_reg"]
reason = "the transfer and clear handshakes' request and acknowledge flags and the three sticky status flags, each bit through a two-stage dmsc_sync; the status bits are independent event flags, so no bit needs another's value"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset.first_stage_reg", "u_reg_reset.second_stage_reg"]
reason = "reg_rst_n is asserted asynchronously and released through the reset synchroniser of the register clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.first_stage_reg", "u_core_reset.second_stage_reg", "u_core_view.first_stage_reg", "u_core_view.second_stage_reg"]
reason = "rst_n is asserted asynchronously and released through the core clock's reset synchroniser, and through u_core_view in reg_clk, which holds a core reset of any length for the register side; its output reaches the register side's decisions only through the two-stage synchroniser u_cfg_cdc.u_core_seen_sync, which no reset clears, so they see the core reset assert and release on reg_clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.transfer[*]_reg"]
reason = "the applied register set, held in reg_clk while transfer_req is high, and captured into pending only on the clock gate that the synchronised transfer_req opens"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.clear_hold[*]_reg"]
to = ["u_cfg_cdc.status[*]_reg"]
reason = "the clear mask, held in reg_clk while clear_req is high, and applied to the status flags only while the synchronised clear_req is seen and not yet acknowledged"
