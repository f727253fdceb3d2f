include = "signoff/issime_fce.limits.toml"
design = "design.json"

[files]
synth = "build/issime_fce/synth.v"
odb = "build/issime_fce/final.odb"
gds = "build/issime_fce/final.gds"

# token compaction: compacted tiles at small and full hidden sizes, the
# ignore index, back-to-back tiles, core reset in a freeze, stream gaps and
# every compacted tile with tokens in both groups; and the loss queue across a
# fabric reset with words queued
[[extra_bench]]
top = "issime_fce_compact_tb"
files = ["tb/fce_stream_checker.sv", "tb/fce_ahb_checker.sv", "tb/compact/issime_fce_compact_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=rows", "+test=rows_wide", "+test=sparse", "+test=ignored", "+test=sequence",
            "+test=both_groups", "+test=core_reset +seed=1", "+test=core_reset +seed=2",
            "+test=gaps +seed=1", "+test=gaps +seed=2", "+test=gaps +seed=3", "+test=loss_abort"]

# modes: functional and scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the project's overwrite models; the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by location after placement"

# AHB-Lite: HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE,
# BUSY), and every transfer is a single register access.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which a register slave treats alike"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_cdc.lost", "u_cdc.idle"]
reason = "four-phase start handshake: each level enters a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own domain for assertion and release"

[[crossing]]
scheme = "qualified"
from = ["token_mask", "loss_scale", "ignore_index", "hidden_size", "u_cdc.vocab_count"]
reason = "configuration held in the fabric domain while the block is idle; the core samples it only after the synchronized request has been high for 4 cycles"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.held_frame_error"]
reason = "the frame error is held in the core domain through the handshake; the fabric samples it on the synchronized acknowledge"
