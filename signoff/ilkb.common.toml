[[mode]]
name = "func"
sdc = ["constraints/ilkb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilkb_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]"]
reason = "registers are word-aligned, and no register field uses write-data bits 30 to 25"

[[crossing]]
scheme = "reset"
from = ["rst_a_n"]
to = ["u_rst_a.stage1"]
reason = "the clk_a reset pin is asynchronous and is sampled by its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_b_n"]
to = ["u_rst_b.stage1"]
reason = "the clk_b reset pin is asynchronous and is sampled by its own two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_rst_p.stage1"]
reason = "the pclk reset pin is asynchronous and is sampled by its own two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_fc.g_entry[*].entry_xon"]
reason = "per-channel XON levels from clk_b, each bit independent, latency counted in the XOFF budget"

[[crossing]]
scheme = "synchroniser"
from = ["u_txfifo.burst_gray", "u_txfifo.read_gray"]
reason = "Gray-coded FIFO counts, one bit changes per step and each path is bounded to one clk_a period"

[[crossing]]
scheme = "synchroniser"
from = ["u_txfifo.a_ready", "u_txfifo.a_linked", "u_txfifo.b_ready", "u_txfifo.b_linked"]
reason = "reset-status handshake of the FIFO, coded so that one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_rst_a.stage2"]
reason = "clk_a reset status into clk_b through its own two-flop synchroniser, read only to tell a reset of both domains"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge", "u_regs.clk_a_up"]
reason = "four-phase APB request and acknowledge between pclk and clk_a, and the clk_a reset status"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_address", "u_regs.request_data", "u_regs.request_write"]
reason = "held in pclk while the request is up; clk_a reads them only after its synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error", "_*_"]
to = ["u_regs.apb_prdata", "u_regs.apb_pslverr"]
reason = "held in clk_a until the request falls; pclk reads them only after its synchronised acknowledge. Synthesis renames a few response bits, so unnamed registers are matched here and only where they end at these pclk registers"

[[crossing]]
scheme = "qualified"
from = ["u_txfifo.g_entry[*].row"]
reason = "FIFO storage is written in clk_a before the burst count that publishes it is synchronised into clk_b"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.burst_short"]
reason = "BURST_SHORT, each bit through its own two-flop synchroniser in clk_b; the transmit unit takes the value only after two equal samples and only while no burst waits, so an APB write or a clk_a reset changes it at one clk_b edge for every register that reads it"
[[coverage.exclude]]
module = "ilkb_enq"
text = ["end else if (hit_commit) begin", "if (commit_stored) begin"]
reason = "ilkb_rx presents a burst's first slice only after the end of the burst before it, and a commit follows its end by two cycles, so the queue of a commit is always held by the current or the previous burst record, which are looked up first"

[[coverage.exclude]]
module = "ilkb_enq"
text = ["= match_previous ?"]
reason = "ilkb_rx presents a burst's end no later than the cycle after its last slice and before the next burst's first slice, so the end is matched against the current record and never against the previous one"

[[coverage.exclude]]
module = "ilkb_buf"
text = ["if (!fill_held_valid) begin"]
reason = "a link fill is held only when a commit link write takes the port in the same cycle, and a second commit link write in the next cycle would need two burst ends in consecutive cycles with a later slice of a burst between them, which ilkb_rx never presents"

[[coverage.exclude]]
module = "ilkb_deq"
text = ["queued_count <= info_valid ? 2'd2 : 2'd1;"]
reason = "the scheduler stops while the dequeue unit holds two grants, counting the grants in flight, so no grant arrives while both places of the grant queue are full"
