# =============================================================================
# lzs_decomp_eco.toml : sign-off configuration of the stateless revision
# =============================================================================

include = "signoff/lzs_decomp.limits.toml"
design  = "build/eco/design.json"

# About 56,000 cells and 12 SRAMs: every tool gets three times its time-out.
patience = 3

# Layout edit on the routed base (make eco-synth eco-layout)
[files]
synth = "build/eco_layout/1_synth.v"
odb   = "build/eco_layout/6_final.odb"
gds   = "build/eco_layout/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros: the kit's views, the project's simulation models
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

# -----------------------------------------------------------------------------
# Scan, added after synthesis
# -----------------------------------------------------------------------------

# The bench holds scan_en and scan_in at 0. scan_mode is compared
# as it stands, because the RTL holds its reset bypass.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "The scan stage swaps every flop outside the reset synchronizers for SDFH and moves every clock gate's test enable to scan_en, and global placement stitches the chains between scan_in, which the RTL leaves unread, and scan_out, which it ties low."

# -----------------------------------------------------------------------------
# Crossings between clk and pclk
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cmd_req_reg", "u_regs.snap_req_reg", "u_regs.irq_ack_reg"]
reason = "Request and acknowledge levels of the four-phase handshakes, from pclk into a bit_sync each in the clk domain."

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_core.cmd_ack_reg", "u_regs.u_core.snap_ack_reg", "u_regs.u_core.irq_req_reg"]
reason = "Acknowledge and request levels of the four-phase handshakes, from clk into a bit_sync each in the pclk domain."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.cmd_held_op[*]_reg", "u_regs.cmd_held_ctx[*]_reg"]
reason = "The command is held while cmd_req is high, and the core takes it on the rise of the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.snap_hold[*]_reg"]
reason = "The snapshot is loaded at the edge that raises snap_ack and held until the next request, and the APB side takes it while the synchronized acknowledge is high."

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_core.irq_bits[*]_reg"]
reason = "The event bits are held while irq_req is high, and the APB side takes them while the synchronized request is high."

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "Asserted asynchronously and released through a reset_sync in each clock that the reset clears."

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "In scan_mode each reset_sync is bypassed, so the tester drives the reset trees straight from the ports."

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]",
          "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
          "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]",
          "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]",
          "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "The registers are word addressed, and no writable field uses these data bits."

# -----------------------------------------------------------------------------
# Runs beyond the twelve of the design description
# -----------------------------------------------------------------------------

# Coverage and mutants count these runs, a release does not.
[[extra_bench]]
top      = "lzs_decomp_tb"
files    = ["build/eco/tb/lzs_tb_pkg.sv", "build/eco/tb/lzs_decomp_tb.sv"]
inc      = ["build/eco/tb"]
plusargs = ["+test=random +seed=1",
            "+test=random +seed=2",
            "+test=reset_apb",
            "+test=reset_both",
            "+test=stateless_random +seed=2",
            "+test=decode_count"]

# -----------------------------------------------------------------------------
# Coverage
# -----------------------------------------------------------------------------

[[coverage.exclude]]
module = "lzs_engine"
text   = ["if (overflow_end) begin"]
reason = "the copy engine never issues bytes with an end token, so cp_count is 0 with cp_end, the total at end_seen is pend_count (at most 7), and overflow_end is never set"

[[coverage.exclude]]
module = "lzs_engine"
text   = ["default: begin"]
reason = "the state register is only ever written with the six coded states S_IDLE to S_CLOSE, so codes 6 and 7 never occur after reset"

# -----------------------------------------------------------------------------
# Edit of the base's routed database
# -----------------------------------------------------------------------------

# _21713_ and _21714_ are the gates of the reject register's next state, which
# the edit leaves without a load. place3705 is a buffer of the base's
# placement repair whose loads the patch's logic takes over, so the edit
# leaves it without a load as well. The names come from the base's synthesis
# and repair, so they are taken from reports/eco_layout_cells.txt of the edit
# on the base that is signed off (R20). The edit stops before routing when its
# removed cells and this list differ.
[frozen]
start  = "build/flow/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_swap.queue_restore[*]_reg",
          "u_ingress.asg_reject_reg",
          "u_ingress._21713_", "u_ingress._21714_",
          "u_ingress.place3705"]
reason = "The stateless revision is edited into a copy of the base's routed database. Macros, ports, pins and their order, the outline, the clock tree and every placed cell of the base stay. The four restore flops of the swap queue are new sinks, each on the clock leaf of the queue flop beside it. The registered reject is removed, with the two gates of its next state and a buffer of the base's placement repair whose loads the patch's logic takes over. The added logic moves and resizes no base cell."

# Placement apart from at most 300 cells added or moved
[[goal]]
figure = "cells_added_or_moved"
value  = "cells_added + cells_moved"
max    = 300

# The base has 11,722 registers and the edit removes the reject register, so
# exactly the four restore flops are added when 11,725 remain.
[[goal]]
figure = "registers_added"
value  = "registers - 11721"
min    = 4
max    = 4
