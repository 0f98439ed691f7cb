include = ["signoff/espinho.limits.toml", "signoff/power_sources.toml"]
design = "design.json"
# Multiply every tool's time-out, because the block has over 130,000 placed instances
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/espinho/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/espinho/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/espinho/base/6_final.gds"

# Run the kit's main DRC deck, without its extra rules and without the
# density rules. The extra rules alone ran past 75 minutes on the 3.8 x 2.5 mm
# core of run full 4 without a result. The block is not filled with metal:
# the chip fills after assembly and checks density there, over the whole die
# (doc/integration.rst, Fill and density). Each windowed coverage rule of the
# density deck takes about 25 minutes on this block, so the deck alone would
# add about 2.5 hours to a sign-off run (run full 10).
[decks]
density = false
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SCAN_EN_HELD = "1" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_spi_fifo/write_gray", "u_spi_fifo/read_gray"]
reason = "Gray-coded FIFO pointers, the write pointer into clk_core through three stages and the read pointer into clk_spi through two"

[[crossing]]
scheme = "qualified"
from = ["u_spi_fifo/entry"]
reason = "FIFO words are held from their write until the synchronized write pointer shows them to the read side"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_spi_n", "u_clk_rst/core_reset"]
modes = ["func"]
reason = "Both reset pins reach only the request synchronizers on clk_core and the clk_spi reset synchronizer, which the synchronized core reset (core_reset) also clears asynchronously"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latch (sg13g2_dllrq_1) where a scan chain changes between the clk_spi and clk_core trees, added when the chains are stitched after global placement"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# Scan ports in functional mode
# The limits budget the scan ports only in shift mode. In functional mode the
# chains are stitched and idle; these budgets time the chain ends like the
# mapper port so that no input or output is left without a delay.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 2.4]
output_ns = [0.0, 2.4]
