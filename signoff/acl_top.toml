# ============================================================================
# acl_top.toml : sign-off configuration of the engine top
# ============================================================================
include = ["signoff/acl_top.limits.toml", "signoff/acl_top.bumps.toml"]
design  = "designs/acl_top.json"
patience = 4

[files]
synth = "build/top/1_synth.v"
odb   = "build/top/6_final.odb"
gds   = "build/top/6_final.gds"

# Node memory, inside every partition
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Hardened partition
[[macro]]
name = "acl_part"
lef  = "build/part/views/acl_part.lef"
gds  = "build/part/6_final.gds"
lib  = { slow = "build/part/views/acl_part_slow.lib", typical = "build/part/views/acl_part_typical.lib", fast = "build/part/views/acl_part_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/acl_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/acl_top.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chains are stitched after placement, so the RTL ties their outputs low"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "reset pins, each sampled by a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_level*.scan_in"]
modes  = ["func"]
reason = "scan chain inputs into the partitions' chains: in functional mode scan_en is low, so the partitions' scan flops take functional data, and the tester holds the scan pins still; shift mode times them against clk as data"


# Own checks, each shown to fail on a planted fault
[[fault]]
patch   = "tests/faults/reg_ack_no_reset.patch"
command = "scripts/four_state.sh"
says    = "FOUR-STATE FAIL"

[[crossing]]
scheme = "synchroniser"
from   = ["req_level"]
reason = "request level of the four-phase register handshake, into the core through acl_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["ack_level"]
reason = "acknowledge level of the handshake, back to reg_clk through acl_sync"

[[crossing]]
scheme = "qualified"
from   = ["held_addr", "held_wdata", "held_write"]
reason = "held in reg_clk flops from the request until the acknowledge, read by the core only while its synchronized request is high"

[[crossing]]
scheme = "qualified"
from   = ["ack_rdata"]
reason = "read data loaded with the acknowledge and held in the core until the request falls, through a core reset too, captured on reg_clk when the synchronized acknowledge rises"
