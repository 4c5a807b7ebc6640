# Router block: the specification's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[timing]
max_delay_ns = 10

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2]
period_ns = 20

[[timing.clock]]
name = "clk"
period_ns = 10.5

[[timing.clock]]
name = "ni_clk"
period_ns = 8.5

[[timing.port]]
name = "*"
input_pct = [2.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10
against = "mean"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["blocks/router/constraints/router.sdc"]

[[mode]]
name = "shift"
sdc = ["blocks/router/constraints/router_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan outputs carry data only in shift mode, where one test clock drives every flop; in functional mode nothing observes them"

[[crossing]]
scheme = "synchroniser"
from = ["u_ni.u_inject_fifo.commit_gray_q", "u_ni.u_inject_fifo.read_gray_q", "u_ni.u_eject_fifo.commit_gray_q", "u_ni.u_eject_fifo.read_gray_q", "u_ni.u_inject_fifo.commit_q[4]", "u_ni.u_eject_fifo.commit_q[4]", "u_ni.u_inject_fifo.read_bin_q[4]", "u_ni.u_eject_fifo.read_bin_q[4]"]
reason = "Gray-coded FIFO pointers; synthesis merges each pointer's top bit with the top bit of its binary count, which then stands in for it"

[[crossing]]
scheme = "synchroniser"
from = ["u_router_rst.sync_ff2", "u_ni_rst.sync_ff2"]
reason = "each domain's own reset, brought into the other domain to clear the half of the crossing FIFO that the first domain reads"

[[crossing]]
scheme = "qualified"
from = ["u_ni.u_inject_fifo.g_entry[*].word_q", "u_ni.u_eject_fifo.g_entry[*].word_q"]
reason = "FIFO words, written before the pointer that lets the reader select them passes its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "router reset, released through a synchroniser in each domain"

[[crossing]]
scheme = "reset"
from = ["ni_rst_n"]
modes = ["func"]
reason = "interface reset, released through a synchroniser in each domain"

[[crossing]]
scheme = "static"
from = ["node_x", "node_y"]
reason = "the node coordinates are fixed when the mesh is built and read by both domains"
