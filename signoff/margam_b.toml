include = "signoff/margam_b.limits.toml"
design = "design.json"
# The kit DRC of this flat block with ten SRAMs ran past the default three hours.
patience = 3

[vars]
results = "build/flow/results/ihp-sg13g2/margam_aemb/b"
reference = "build/flow/results/ihp-sg13g2/margam_aemb/a"
stage = "6_final"

[files]
synth = "$reference/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# REFIT
# Revision B starts from revision A's scan netlist, which the flow writes as B's 1_2_yosys.v.
# Pin positions against revision A are held by the own layout check, since a netlist has none.
[frozen]
start = "$results/1_2_yosys.v"
keep = ["logic"]

# DRC runs the kit's main rule sets only. Two of its six extra rule sets, which sign-off runs
# with one thread each, had not finished after three hours on this block's GDS (run
# revision_a_clean), so a whole run with them does not fit a working session. The release bars
# leave the extra sets out above 10,000 cells as well. The extra sets are run on their own by
# make drc-extra; each such run is recorded under runs/.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["flow/constraints/margam_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/margam_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "The register port answers only OKAY (00) and SLVERR (10), so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are 32 bits wide and word aligned, so the two byte-address bits are not decoded."

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_video_n", "rst_fabric_n"]
modes = ["func"]
reason = "Each reset is asserted asynchronously in its own domain and on the clock in the other, and released through margam_reset_sync in both."

# SYNCHRONIZED CONTROL
[[crossing]]
scheme = "synchroniser"
from = ["u_packet_fifo.read_pointer_gray", "u_packet_fifo.published_gray"]
reason = "Gray-coded FIFO pointers, each through a margam_sync of two flops in the receiving domain."

[[crossing]]
scheme = "synchroniser"
from = ["u_tick_crossing.request_toggle", "u_tick_crossing.acknowledge_toggle",
        "u_config_bridge.request_toggle", "u_config_bridge.acknowledge_toggle",
        "u_config_bridge.video_alive"]
reason = "Handshake toggles and the video side's ready level, each through a margam_sync."

# HELD DATA
[[crossing]]
scheme = "qualified"
from = ["u_tick_crossing.held_count", "u_tick_crossing.held_tick", "u_tick_crossing.held_step",
        "u_tick_crossing.held_valid"]
reason = "Media count and events, held from the request toggle until its acknowledge returns."

[[crossing]]
scheme = "qualified"
from = ["u_config_bridge.request_code", "u_config_bridge.request_write", "u_config_bridge.request_data",
        "u_config_bridge.acknowledge_data"]
reason = "Bridge words, held from their toggle until the other side has answered."

[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched into eight chains by the flow after synthesis."

# POWER
# Static drop is fed where the chip's TopMetal2 straps are expected to cross ours. Those run
# east to west, 10 um wide, each net every 200 um (VDD at y = 50 + 200k, VSS at y = 150 + 200k),
# and meet every TopMetal1 strap of their net (VDD at x = 70.56 + 50.4k, VSS at x = 45.36 + 50.4k).
# The lists below are written by 'scripts/power_sources.py b'.
[power]
sources.VDD = [
  ["TopMetal1", 70.56, 50.0], ["TopMetal1", 120.96, 50.0], ["TopMetal1", 171.36, 50.0], ["TopMetal1", 221.76, 50.0], ["TopMetal1", 272.16, 50.0],
  ["TopMetal1", 322.56, 50.0], ["TopMetal1", 372.96, 50.0], ["TopMetal1", 423.36, 50.0], ["TopMetal1", 473.76, 50.0], ["TopMetal1", 524.16, 50.0],
  ["TopMetal1", 574.56, 50.0], ["TopMetal1", 624.96, 50.0], ["TopMetal1", 675.36, 50.0], ["TopMetal1", 725.76, 50.0], ["TopMetal1", 776.16, 50.0],
  ["TopMetal1", 826.56, 50.0], ["TopMetal1", 876.96, 50.0], ["TopMetal1", 927.36, 50.0], ["TopMetal1", 977.76, 50.0], ["TopMetal1", 1028.16, 50.0],
  ["TopMetal1", 1078.56, 50.0], ["TopMetal1", 1128.96, 50.0], ["TopMetal1", 1179.36, 50.0], ["TopMetal1", 1229.76, 50.0], ["TopMetal1", 1280.16, 50.0],
  ["TopMetal1", 1330.56, 50.0], ["TopMetal1", 1380.96, 50.0], ["TopMetal1", 1431.36, 50.0], ["TopMetal1", 1481.76, 50.0], ["TopMetal1", 1532.16, 50.0],
  ["TopMetal1", 1582.56, 50.0], ["TopMetal1", 1632.96, 50.0], ["TopMetal1", 1683.36, 50.0], ["TopMetal1", 1733.76, 50.0], ["TopMetal1", 1784.16, 50.0],
  ["TopMetal1", 1834.56, 50.0], ["TopMetal1", 1884.96, 50.0], ["TopMetal1", 1935.36, 50.0], ["TopMetal1", 1985.76, 50.0], ["TopMetal1", 2036.16, 50.0],
  ["TopMetal1", 2086.56, 50.0], ["TopMetal1", 2136.96, 50.0], ["TopMetal1", 2187.36, 50.0], ["TopMetal1", 2237.76, 50.0], ["TopMetal1", 2288.16, 50.0],
  ["TopMetal1", 2338.56, 50.0], ["TopMetal1", 2388.96, 50.0], ["TopMetal1", 2439.36, 50.0], ["TopMetal1", 2489.76, 50.0], ["TopMetal1", 2540.16, 50.0],
  ["TopMetal1", 2590.56, 50.0], ["TopMetal1", 2640.96, 50.0], ["TopMetal1", 70.56, 250.0], ["TopMetal1", 120.96, 250.0], ["TopMetal1", 171.36, 250.0],
  ["TopMetal1", 221.76, 250.0], ["TopMetal1", 272.16, 250.0], ["TopMetal1", 322.56, 250.0], ["TopMetal1", 372.96, 250.0], ["TopMetal1", 423.36, 250.0],
  ["TopMetal1", 473.76, 250.0], ["TopMetal1", 524.16, 250.0], ["TopMetal1", 574.56, 250.0], ["TopMetal1", 624.96, 250.0], ["TopMetal1", 675.36, 250.0],
  ["TopMetal1", 725.76, 250.0], ["TopMetal1", 776.16, 250.0], ["TopMetal1", 826.56, 250.0], ["TopMetal1", 876.96, 250.0], ["TopMetal1", 927.36, 250.0],
  ["TopMetal1", 977.76, 250.0], ["TopMetal1", 1028.16, 250.0], ["TopMetal1", 1078.56, 250.0], ["TopMetal1", 1128.96, 250.0], ["TopMetal1", 1179.36, 250.0],
  ["TopMetal1", 1229.76, 250.0], ["TopMetal1", 1280.16, 250.0], ["TopMetal1", 1330.56, 250.0], ["TopMetal1", 1380.96, 250.0], ["TopMetal1", 1431.36, 250.0],
  ["TopMetal1", 1481.76, 250.0], ["TopMetal1", 1532.16, 250.0], ["TopMetal1", 1582.56, 250.0], ["TopMetal1", 1632.96, 250.0], ["TopMetal1", 1683.36, 250.0],
  ["TopMetal1", 1733.76, 250.0], ["TopMetal1", 1784.16, 250.0], ["TopMetal1", 1834.56, 250.0], ["TopMetal1", 1884.96, 250.0], ["TopMetal1", 1935.36, 250.0],
  ["TopMetal1", 1985.76, 250.0], ["TopMetal1", 2036.16, 250.0], ["TopMetal1", 2086.56, 250.0], ["TopMetal1", 2136.96, 250.0], ["TopMetal1", 2187.36, 250.0],
  ["TopMetal1", 2237.76, 250.0], ["TopMetal1", 2288.16, 250.0], ["TopMetal1", 2338.56, 250.0], ["TopMetal1", 2388.96, 250.0], ["TopMetal1", 2439.36, 250.0],
  ["TopMetal1", 2489.76, 250.0], ["TopMetal1", 2540.16, 250.0], ["TopMetal1", 2590.56, 250.0], ["TopMetal1", 2640.96, 250.0], ["TopMetal1", 70.56, 450.0],
  ["TopMetal1", 120.96, 450.0], ["TopMetal1", 171.36, 450.0], ["TopMetal1", 221.76, 450.0], ["TopMetal1", 272.16, 450.0], ["TopMetal1", 322.56, 450.0],
  ["TopMetal1", 372.96, 450.0], ["TopMetal1", 423.36, 450.0], ["TopMetal1", 473.76, 450.0], ["TopMetal1", 524.16, 450.0], ["TopMetal1", 574.56, 450.0],
  ["TopMetal1", 624.96, 450.0], ["TopMetal1", 675.36, 450.0], ["TopMetal1", 725.76, 450.0], ["TopMetal1", 776.16, 450.0], ["TopMetal1", 826.56, 450.0],
  ["TopMetal1", 876.96, 450.0], ["TopMetal1", 927.36, 450.0], ["TopMetal1", 977.76, 450.0], ["TopMetal1", 1028.16, 450.0], ["TopMetal1", 1078.56, 450.0],
  ["TopMetal1", 1128.96, 450.0], ["TopMetal1", 1179.36, 450.0], ["TopMetal1", 1229.76, 450.0], ["TopMetal1", 1280.16, 450.0], ["TopMetal1", 1330.56, 450.0],
  ["TopMetal1", 1380.96, 450.0], ["TopMetal1", 1431.36, 450.0], ["TopMetal1", 1481.76, 450.0], ["TopMetal1", 1532.16, 450.0], ["TopMetal1", 1582.56, 450.0],
  ["TopMetal1", 1632.96, 450.0], ["TopMetal1", 1683.36, 450.0], ["TopMetal1", 1733.76, 450.0], ["TopMetal1", 1784.16, 450.0], ["TopMetal1", 1834.56, 450.0],
  ["TopMetal1", 1884.96, 450.0], ["TopMetal1", 1935.36, 450.0], ["TopMetal1", 1985.76, 450.0], ["TopMetal1", 2036.16, 450.0], ["TopMetal1", 2086.56, 450.0],
  ["TopMetal1", 2136.96, 450.0], ["TopMetal1", 2187.36, 450.0], ["TopMetal1", 2237.76, 450.0], ["TopMetal1", 2288.16, 450.0], ["TopMetal1", 2338.56, 450.0],
  ["TopMetal1", 2388.96, 450.0], ["TopMetal1", 2439.36, 450.0], ["TopMetal1", 2489.76, 450.0], ["TopMetal1", 2540.16, 450.0], ["TopMetal1", 2590.56, 450.0],
  ["TopMetal1", 2640.96, 450.0], ["TopMetal1", 70.56, 650.0], ["TopMetal1", 120.96, 650.0], ["TopMetal1", 171.36, 650.0], ["TopMetal1", 221.76, 650.0],
  ["TopMetal1", 272.16, 650.0], ["TopMetal1", 322.56, 650.0], ["TopMetal1", 372.96, 650.0], ["TopMetal1", 423.36, 650.0], ["TopMetal1", 473.76, 650.0],
  ["TopMetal1", 524.16, 650.0], ["TopMetal1", 574.56, 650.0], ["TopMetal1", 624.96, 650.0], ["TopMetal1", 675.36, 650.0], ["TopMetal1", 725.76, 650.0],
  ["TopMetal1", 776.16, 650.0], ["TopMetal1", 826.56, 650.0], ["TopMetal1", 876.96, 650.0], ["TopMetal1", 927.36, 650.0], ["TopMetal1", 977.76, 650.0],
  ["TopMetal1", 1028.16, 650.0], ["TopMetal1", 1078.56, 650.0], ["TopMetal1", 1128.96, 650.0], ["TopMetal1", 1179.36, 650.0], ["TopMetal1", 1229.76, 650.0],
  ["TopMetal1", 1280.16, 650.0], ["TopMetal1", 1330.56, 650.0], ["TopMetal1", 1380.96, 650.0], ["TopMetal1", 1431.36, 650.0], ["TopMetal1", 1481.76, 650.0],
  ["TopMetal1", 1532.16, 650.0], ["TopMetal1", 1582.56, 650.0], ["TopMetal1", 1632.96, 650.0], ["TopMetal1", 1683.36, 650.0], ["TopMetal1", 1733.76, 650.0],
  ["TopMetal1", 1784.16, 650.0], ["TopMetal1", 1834.56, 650.0], ["TopMetal1", 1884.96, 650.0], ["TopMetal1", 1935.36, 650.0], ["TopMetal1", 1985.76, 650.0],
  ["TopMetal1", 2036.16, 650.0], ["TopMetal1", 2086.56, 650.0], ["TopMetal1", 2136.96, 650.0], ["TopMetal1", 2187.36, 650.0], ["TopMetal1", 2237.76, 650.0],
  ["TopMetal1", 2288.16, 650.0], ["TopMetal1", 2338.56, 650.0], ["TopMetal1", 2388.96, 650.0], ["TopMetal1", 2439.36, 650.0], ["TopMetal1", 2489.76, 650.0],
  ["TopMetal1", 2540.16, 650.0], ["TopMetal1", 2590.56, 650.0], ["TopMetal1", 2640.96, 650.0], ["TopMetal1", 70.56, 850.0], ["TopMetal1", 120.96, 850.0],
  ["TopMetal1", 171.36, 850.0], ["TopMetal1", 221.76, 850.0], ["TopMetal1", 272.16, 850.0], ["TopMetal1", 322.56, 850.0], ["TopMetal1", 372.96, 850.0],
  ["TopMetal1", 423.36, 850.0], ["TopMetal1", 473.76, 850.0], ["TopMetal1", 524.16, 850.0], ["TopMetal1", 574.56, 850.0], ["TopMetal1", 624.96, 850.0],
  ["TopMetal1", 675.36, 850.0], ["TopMetal1", 725.76, 850.0], ["TopMetal1", 776.16, 850.0], ["TopMetal1", 826.56, 850.0], ["TopMetal1", 876.96, 850.0],
  ["TopMetal1", 927.36, 850.0], ["TopMetal1", 977.76, 850.0], ["TopMetal1", 1028.16, 850.0], ["TopMetal1", 1078.56, 850.0], ["TopMetal1", 1128.96, 850.0],
  ["TopMetal1", 1179.36, 850.0], ["TopMetal1", 1229.76, 850.0], ["TopMetal1", 1280.16, 850.0], ["TopMetal1", 1330.56, 850.0], ["TopMetal1", 1380.96, 850.0],
  ["TopMetal1", 1431.36, 850.0], ["TopMetal1", 1481.76, 850.0], ["TopMetal1", 1532.16, 850.0], ["TopMetal1", 1582.56, 850.0], ["TopMetal1", 1632.96, 850.0],
  ["TopMetal1", 1683.36, 850.0], ["TopMetal1", 1733.76, 850.0], ["TopMetal1", 1784.16, 850.0], ["TopMetal1", 1834.56, 850.0], ["TopMetal1", 1884.96, 850.0],
  ["TopMetal1", 1935.36, 850.0], ["TopMetal1", 1985.76, 850.0], ["TopMetal1", 2036.16, 850.0], ["TopMetal1", 2086.56, 850.0], ["TopMetal1", 2136.96, 850.0],
  ["TopMetal1", 2187.36, 850.0], ["TopMetal1", 2237.76, 850.0], ["TopMetal1", 2288.16, 850.0], ["TopMetal1", 2338.56, 850.0], ["TopMetal1", 2388.96, 850.0],
  ["TopMetal1", 2439.36, 850.0], ["TopMetal1", 2489.76, 850.0], ["TopMetal1", 2540.16, 850.0], ["TopMetal1", 2590.56, 850.0], ["TopMetal1", 2640.96, 850.0],
  ["TopMetal1", 70.56, 1050.0], ["TopMetal1", 120.96, 1050.0], ["TopMetal1", 171.36, 1050.0], ["TopMetal1", 221.76, 1050.0], ["TopMetal1", 272.16, 1050.0],
  ["TopMetal1", 322.56, 1050.0], ["TopMetal1", 372.96, 1050.0], ["TopMetal1", 423.36, 1050.0], ["TopMetal1", 473.76, 1050.0], ["TopMetal1", 524.16, 1050.0],
  ["TopMetal1", 574.56, 1050.0], ["TopMetal1", 624.96, 1050.0], ["TopMetal1", 675.36, 1050.0], ["TopMetal1", 725.76, 1050.0], ["TopMetal1", 776.16, 1050.0],
  ["TopMetal1", 826.56, 1050.0], ["TopMetal1", 876.96, 1050.0], ["TopMetal1", 927.36, 1050.0], ["TopMetal1", 977.76, 1050.0], ["TopMetal1", 1028.16, 1050.0],
  ["TopMetal1", 1078.56, 1050.0], ["TopMetal1", 1128.96, 1050.0], ["TopMetal1", 1179.36, 1050.0], ["TopMetal1", 1229.76, 1050.0], ["TopMetal1", 1280.16, 1050.0],
  ["TopMetal1", 1330.56, 1050.0], ["TopMetal1", 1380.96, 1050.0], ["TopMetal1", 1431.36, 1050.0], ["TopMetal1", 1481.76, 1050.0], ["TopMetal1", 1532.16, 1050.0],
  ["TopMetal1", 1582.56, 1050.0], ["TopMetal1", 1632.96, 1050.0], ["TopMetal1", 1683.36, 1050.0], ["TopMetal1", 1733.76, 1050.0], ["TopMetal1", 1784.16, 1050.0],
  ["TopMetal1", 1834.56, 1050.0], ["TopMetal1", 1884.96, 1050.0], ["TopMetal1", 1935.36, 1050.0], ["TopMetal1", 1985.76, 1050.0], ["TopMetal1", 2036.16, 1050.0],
  ["TopMetal1", 2086.56, 1050.0], ["TopMetal1", 2136.96, 1050.0], ["TopMetal1", 2187.36, 1050.0], ["TopMetal1", 2237.76, 1050.0], ["TopMetal1", 2288.16, 1050.0],
  ["TopMetal1", 2338.56, 1050.0], ["TopMetal1", 2388.96, 1050.0], ["TopMetal1", 2439.36, 1050.0], ["TopMetal1", 2489.76, 1050.0], ["TopMetal1", 2540.16, 1050.0],
  ["TopMetal1", 2590.56, 1050.0], ["TopMetal1", 2640.96, 1050.0], ["TopMetal1", 70.56, 1250.0], ["TopMetal1", 120.96, 1250.0], ["TopMetal1", 171.36, 1250.0],
  ["TopMetal1", 221.76, 1250.0], ["TopMetal1", 272.16, 1250.0], ["TopMetal1", 322.56, 1250.0], ["TopMetal1", 372.96, 1250.0], ["TopMetal1", 423.36, 1250.0],
  ["TopMetal1", 473.76, 1250.0], ["TopMetal1", 524.16, 1250.0], ["TopMetal1", 574.56, 1250.0], ["TopMetal1", 624.96, 1250.0], ["TopMetal1", 675.36, 1250.0],
  ["TopMetal1", 725.76, 1250.0], ["TopMetal1", 776.16, 1250.0], ["TopMetal1", 826.56, 1250.0], ["TopMetal1", 876.96, 1250.0], ["TopMetal1", 927.36, 1250.0],
  ["TopMetal1", 977.76, 1250.0], ["TopMetal1", 1028.16, 1250.0], ["TopMetal1", 1078.56, 1250.0], ["TopMetal1", 1128.96, 1250.0], ["TopMetal1", 1179.36, 1250.0],
  ["TopMetal1", 1229.76, 1250.0], ["TopMetal1", 1280.16, 1250.0], ["TopMetal1", 1330.56, 1250.0], ["TopMetal1", 1380.96, 1250.0], ["TopMetal1", 1431.36, 1250.0],
  ["TopMetal1", 1481.76, 1250.0], ["TopMetal1", 1532.16, 1250.0], ["TopMetal1", 1582.56, 1250.0], ["TopMetal1", 1632.96, 1250.0], ["TopMetal1", 1683.36, 1250.0],
  ["TopMetal1", 1733.76, 1250.0], ["TopMetal1", 1784.16, 1250.0], ["TopMetal1", 1834.56, 1250.0], ["TopMetal1", 1884.96, 1250.0], ["TopMetal1", 1935.36, 1250.0],
  ["TopMetal1", 1985.76, 1250.0], ["TopMetal1", 2036.16, 1250.0], ["TopMetal1", 2086.56, 1250.0], ["TopMetal1", 2136.96, 1250.0], ["TopMetal1", 2187.36, 1250.0],
  ["TopMetal1", 2237.76, 1250.0], ["TopMetal1", 2288.16, 1250.0], ["TopMetal1", 2338.56, 1250.0], ["TopMetal1", 2388.96, 1250.0], ["TopMetal1", 2439.36, 1250.0],
  ["TopMetal1", 2489.76, 1250.0], ["TopMetal1", 2540.16, 1250.0], ["TopMetal1", 2590.56, 1250.0], ["TopMetal1", 2640.96, 1250.0], ["TopMetal1", 70.56, 1450.0],
  ["TopMetal1", 120.96, 1450.0], ["TopMetal1", 171.36, 1450.0], ["TopMetal1", 221.76, 1450.0], ["TopMetal1", 272.16, 1450.0], ["TopMetal1", 322.56, 1450.0],
  ["TopMetal1", 372.96, 1450.0], ["TopMetal1", 423.36, 1450.0], ["TopMetal1", 473.76, 1450.0], ["TopMetal1", 524.16, 1450.0], ["TopMetal1", 574.56, 1450.0],
  ["TopMetal1", 624.96, 1450.0], ["TopMetal1", 675.36, 1450.0], ["TopMetal1", 725.76, 1450.0], ["TopMetal1", 776.16, 1450.0], ["TopMetal1", 826.56, 1450.0],
  ["TopMetal1", 876.96, 1450.0], ["TopMetal1", 927.36, 1450.0], ["TopMetal1", 977.76, 1450.0], ["TopMetal1", 1028.16, 1450.0], ["TopMetal1", 1078.56, 1450.0],
  ["TopMetal1", 1128.96, 1450.0], ["TopMetal1", 1179.36, 1450.0], ["TopMetal1", 1229.76, 1450.0], ["TopMetal1", 1280.16, 1450.0], ["TopMetal1", 1330.56, 1450.0],
  ["TopMetal1", 1380.96, 1450.0], ["TopMetal1", 1431.36, 1450.0], ["TopMetal1", 1481.76, 1450.0], ["TopMetal1", 1532.16, 1450.0], ["TopMetal1", 1582.56, 1450.0],
  ["TopMetal1", 1632.96, 1450.0], ["TopMetal1", 1683.36, 1450.0], ["TopMetal1", 1733.76, 1450.0], ["TopMetal1", 1784.16, 1450.0], ["TopMetal1", 1834.56, 1450.0],
  ["TopMetal1", 1884.96, 1450.0], ["TopMetal1", 1935.36, 1450.0], ["TopMetal1", 1985.76, 1450.0], ["TopMetal1", 2036.16, 1450.0], ["TopMetal1", 2086.56, 1450.0],
  ["TopMetal1", 2136.96, 1450.0], ["TopMetal1", 2187.36, 1450.0], ["TopMetal1", 2237.76, 1450.0], ["TopMetal1", 2288.16, 1450.0], ["TopMetal1", 2338.56, 1450.0],
  ["TopMetal1", 2388.96, 1450.0], ["TopMetal1", 2439.36, 1450.0], ["TopMetal1", 2489.76, 1450.0], ["TopMetal1", 2540.16, 1450.0], ["TopMetal1", 2590.56, 1450.0],
  ["TopMetal1", 2640.96, 1450.0], ["TopMetal1", 70.56, 1650.0], ["TopMetal1", 120.96, 1650.0], ["TopMetal1", 171.36, 1650.0], ["TopMetal1", 221.76, 1650.0],
  ["TopMetal1", 272.16, 1650.0], ["TopMetal1", 322.56, 1650.0], ["TopMetal1", 372.96, 1650.0], ["TopMetal1", 423.36, 1650.0], ["TopMetal1", 473.76, 1650.0],
  ["TopMetal1", 524.16, 1650.0], ["TopMetal1", 574.56, 1650.0], ["TopMetal1", 624.96, 1650.0], ["TopMetal1", 675.36, 1650.0], ["TopMetal1", 725.76, 1650.0],
  ["TopMetal1", 776.16, 1650.0], ["TopMetal1", 826.56, 1650.0], ["TopMetal1", 876.96, 1650.0], ["TopMetal1", 927.36, 1650.0], ["TopMetal1", 977.76, 1650.0],
  ["TopMetal1", 1028.16, 1650.0], ["TopMetal1", 1078.56, 1650.0], ["TopMetal1", 1128.96, 1650.0], ["TopMetal1", 1179.36, 1650.0], ["TopMetal1", 1229.76, 1650.0],
  ["TopMetal1", 1280.16, 1650.0], ["TopMetal1", 1330.56, 1650.0], ["TopMetal1", 1380.96, 1650.0], ["TopMetal1", 1431.36, 1650.0], ["TopMetal1", 1481.76, 1650.0],
  ["TopMetal1", 1532.16, 1650.0], ["TopMetal1", 1582.56, 1650.0], ["TopMetal1", 1632.96, 1650.0], ["TopMetal1", 1683.36, 1650.0], ["TopMetal1", 1733.76, 1650.0],
  ["TopMetal1", 1784.16, 1650.0], ["TopMetal1", 1834.56, 1650.0], ["TopMetal1", 1884.96, 1650.0], ["TopMetal1", 1935.36, 1650.0], ["TopMetal1", 1985.76, 1650.0],
  ["TopMetal1", 2036.16, 1650.0], ["TopMetal1", 2086.56, 1650.0], ["TopMetal1", 2136.96, 1650.0], ["TopMetal1", 2187.36, 1650.0], ["TopMetal1", 2237.76, 1650.0],
  ["TopMetal1", 2288.16, 1650.0], ["TopMetal1", 2338.56, 1650.0], ["TopMetal1", 2388.96, 1650.0], ["TopMetal1", 2439.36, 1650.0], ["TopMetal1", 2489.76, 1650.0],
  ["TopMetal1", 2540.16, 1650.0], ["TopMetal1", 2590.56, 1650.0], ["TopMetal1", 2640.96, 1650.0], ["TopMetal1", 70.56, 1850.0], ["TopMetal1", 120.96, 1850.0],
  ["TopMetal1", 171.36, 1850.0], ["TopMetal1", 221.76, 1850.0], ["TopMetal1", 272.16, 1850.0], ["TopMetal1", 322.56, 1850.0], ["TopMetal1", 372.96, 1850.0],
  ["TopMetal1", 423.36, 1850.0], ["TopMetal1", 473.76, 1850.0], ["TopMetal1", 524.16, 1850.0], ["TopMetal1", 574.56, 1850.0], ["TopMetal1", 624.96, 1850.0],
  ["TopMetal1", 675.36, 1850.0], ["TopMetal1", 725.76, 1850.0], ["TopMetal1", 776.16, 1850.0], ["TopMetal1", 826.56, 1850.0], ["TopMetal1", 876.96, 1850.0],
  ["TopMetal1", 927.36, 1850.0], ["TopMetal1", 977.76, 1850.0], ["TopMetal1", 1028.16, 1850.0], ["TopMetal1", 1078.56, 1850.0], ["TopMetal1", 1128.96, 1850.0],
  ["TopMetal1", 1179.36, 1850.0], ["TopMetal1", 1229.76, 1850.0], ["TopMetal1", 1280.16, 1850.0], ["TopMetal1", 1330.56, 1850.0], ["TopMetal1", 1380.96, 1850.0],
  ["TopMetal1", 1431.36, 1850.0], ["TopMetal1", 1481.76, 1850.0], ["TopMetal1", 1532.16, 1850.0], ["TopMetal1", 1582.56, 1850.0], ["TopMetal1", 1632.96, 1850.0],
  ["TopMetal1", 1683.36, 1850.0], ["TopMetal1", 1733.76, 1850.0], ["TopMetal1", 1784.16, 1850.0], ["TopMetal1", 1834.56, 1850.0], ["TopMetal1", 1884.96, 1850.0],
  ["TopMetal1", 1935.36, 1850.0], ["TopMetal1", 1985.76, 1850.0], ["TopMetal1", 2036.16, 1850.0], ["TopMetal1", 2086.56, 1850.0], ["TopMetal1", 2136.96, 1850.0],
  ["TopMetal1", 2187.36, 1850.0], ["TopMetal1", 2237.76, 1850.0], ["TopMetal1", 2288.16, 1850.0], ["TopMetal1", 2338.56, 1850.0], ["TopMetal1", 2388.96, 1850.0],
  ["TopMetal1", 2439.36, 1850.0], ["TopMetal1", 2489.76, 1850.0], ["TopMetal1", 2540.16, 1850.0], ["TopMetal1", 2590.56, 1850.0], ["TopMetal1", 2640.96, 1850.0],
]
sources.VSS = [
  ["TopMetal1", 45.36, 150.0], ["TopMetal1", 95.76, 150.0], ["TopMetal1", 146.16, 150.0], ["TopMetal1", 196.56, 150.0], ["TopMetal1", 246.96, 150.0],
  ["TopMetal1", 297.36, 150.0], ["TopMetal1", 347.76, 150.0], ["TopMetal1", 398.16, 150.0], ["TopMetal1", 448.56, 150.0], ["TopMetal1", 498.96, 150.0],
  ["TopMetal1", 549.36, 150.0], ["TopMetal1", 599.76, 150.0], ["TopMetal1", 650.16, 150.0], ["TopMetal1", 700.56, 150.0], ["TopMetal1", 750.96, 150.0],
  ["TopMetal1", 801.36, 150.0], ["TopMetal1", 851.76, 150.0], ["TopMetal1", 902.16, 150.0], ["TopMetal1", 952.56, 150.0], ["TopMetal1", 1002.96, 150.0],
  ["TopMetal1", 1053.36, 150.0], ["TopMetal1", 1103.76, 150.0], ["TopMetal1", 1154.16, 150.0], ["TopMetal1", 1204.56, 150.0], ["TopMetal1", 1254.96, 150.0],
  ["TopMetal1", 1305.36, 150.0], ["TopMetal1", 1355.76, 150.0], ["TopMetal1", 1406.16, 150.0], ["TopMetal1", 1456.56, 150.0], ["TopMetal1", 1506.96, 150.0],
  ["TopMetal1", 1557.36, 150.0], ["TopMetal1", 1607.76, 150.0], ["TopMetal1", 1658.16, 150.0], ["TopMetal1", 1708.56, 150.0], ["TopMetal1", 1758.96, 150.0],
  ["TopMetal1", 1809.36, 150.0], ["TopMetal1", 1859.76, 150.0], ["TopMetal1", 1910.16, 150.0], ["TopMetal1", 1960.56, 150.0], ["TopMetal1", 2010.96, 150.0],
  ["TopMetal1", 2061.36, 150.0], ["TopMetal1", 2111.76, 150.0], ["TopMetal1", 2162.16, 150.0], ["TopMetal1", 2212.56, 150.0], ["TopMetal1", 2262.96, 150.0],
  ["TopMetal1", 2313.36, 150.0], ["TopMetal1", 2363.76, 150.0], ["TopMetal1", 2414.16, 150.0], ["TopMetal1", 2464.56, 150.0], ["TopMetal1", 2514.96, 150.0],
  ["TopMetal1", 2565.36, 150.0], ["TopMetal1", 2615.76, 150.0], ["TopMetal1", 2666.16, 150.0], ["TopMetal1", 45.36, 350.0], ["TopMetal1", 95.76, 350.0],
  ["TopMetal1", 146.16, 350.0], ["TopMetal1", 196.56, 350.0], ["TopMetal1", 246.96, 350.0], ["TopMetal1", 297.36, 350.0], ["TopMetal1", 347.76, 350.0],
  ["TopMetal1", 398.16, 350.0], ["TopMetal1", 448.56, 350.0], ["TopMetal1", 498.96, 350.0], ["TopMetal1", 549.36, 350.0], ["TopMetal1", 599.76, 350.0],
  ["TopMetal1", 650.16, 350.0], ["TopMetal1", 700.56, 350.0], ["TopMetal1", 750.96, 350.0], ["TopMetal1", 801.36, 350.0], ["TopMetal1", 851.76, 350.0],
  ["TopMetal1", 902.16, 350.0], ["TopMetal1", 952.56, 350.0], ["TopMetal1", 1002.96, 350.0], ["TopMetal1", 1053.36, 350.0], ["TopMetal1", 1103.76, 350.0],
  ["TopMetal1", 1154.16, 350.0], ["TopMetal1", 1204.56, 350.0], ["TopMetal1", 1254.96, 350.0], ["TopMetal1", 1305.36, 350.0], ["TopMetal1", 1355.76, 350.0],
  ["TopMetal1", 1406.16, 350.0], ["TopMetal1", 1456.56, 350.0], ["TopMetal1", 1506.96, 350.0], ["TopMetal1", 1557.36, 350.0], ["TopMetal1", 1607.76, 350.0],
  ["TopMetal1", 1658.16, 350.0], ["TopMetal1", 1708.56, 350.0], ["TopMetal1", 1758.96, 350.0], ["TopMetal1", 1809.36, 350.0], ["TopMetal1", 1859.76, 350.0],
  ["TopMetal1", 1910.16, 350.0], ["TopMetal1", 1960.56, 350.0], ["TopMetal1", 2010.96, 350.0], ["TopMetal1", 2061.36, 350.0], ["TopMetal1", 2111.76, 350.0],
  ["TopMetal1", 2162.16, 350.0], ["TopMetal1", 2212.56, 350.0], ["TopMetal1", 2262.96, 350.0], ["TopMetal1", 2313.36, 350.0], ["TopMetal1", 2363.76, 350.0],
  ["TopMetal1", 2414.16, 350.0], ["TopMetal1", 2464.56, 350.0], ["TopMetal1", 2514.96, 350.0], ["TopMetal1", 2565.36, 350.0], ["TopMetal1", 2615.76, 350.0],
  ["TopMetal1", 2666.16, 350.0], ["TopMetal1", 45.36, 550.0], ["TopMetal1", 95.76, 550.0], ["TopMetal1", 146.16, 550.0], ["TopMetal1", 196.56, 550.0],
  ["TopMetal1", 246.96, 550.0], ["TopMetal1", 297.36, 550.0], ["TopMetal1", 347.76, 550.0], ["TopMetal1", 398.16, 550.0], ["TopMetal1", 448.56, 550.0],
  ["TopMetal1", 498.96, 550.0], ["TopMetal1", 549.36, 550.0], ["TopMetal1", 599.76, 550.0], ["TopMetal1", 650.16, 550.0], ["TopMetal1", 700.56, 550.0],
  ["TopMetal1", 750.96, 550.0], ["TopMetal1", 801.36, 550.0], ["TopMetal1", 851.76, 550.0], ["TopMetal1", 902.16, 550.0], ["TopMetal1", 952.56, 550.0],
  ["TopMetal1", 1002.96, 550.0], ["TopMetal1", 1053.36, 550.0], ["TopMetal1", 1103.76, 550.0], ["TopMetal1", 1154.16, 550.0], ["TopMetal1", 1204.56, 550.0],
  ["TopMetal1", 1254.96, 550.0], ["TopMetal1", 1305.36, 550.0], ["TopMetal1", 1355.76, 550.0], ["TopMetal1", 1406.16, 550.0], ["TopMetal1", 1456.56, 550.0],
  ["TopMetal1", 1506.96, 550.0], ["TopMetal1", 1557.36, 550.0], ["TopMetal1", 1607.76, 550.0], ["TopMetal1", 1658.16, 550.0], ["TopMetal1", 1708.56, 550.0],
  ["TopMetal1", 1758.96, 550.0], ["TopMetal1", 1809.36, 550.0], ["TopMetal1", 1859.76, 550.0], ["TopMetal1", 1910.16, 550.0], ["TopMetal1", 1960.56, 550.0],
  ["TopMetal1", 2010.96, 550.0], ["TopMetal1", 2061.36, 550.0], ["TopMetal1", 2111.76, 550.0], ["TopMetal1", 2162.16, 550.0], ["TopMetal1", 2212.56, 550.0],
  ["TopMetal1", 2262.96, 550.0], ["TopMetal1", 2313.36, 550.0], ["TopMetal1", 2363.76, 550.0], ["TopMetal1", 2414.16, 550.0], ["TopMetal1", 2464.56, 550.0],
  ["TopMetal1", 2514.96, 550.0], ["TopMetal1", 2565.36, 550.0], ["TopMetal1", 2615.76, 550.0], ["TopMetal1", 2666.16, 550.0], ["TopMetal1", 45.36, 750.0],
  ["TopMetal1", 95.76, 750.0], ["TopMetal1", 146.16, 750.0], ["TopMetal1", 196.56, 750.0], ["TopMetal1", 246.96, 750.0], ["TopMetal1", 297.36, 750.0],
  ["TopMetal1", 347.76, 750.0], ["TopMetal1", 398.16, 750.0], ["TopMetal1", 448.56, 750.0], ["TopMetal1", 498.96, 750.0], ["TopMetal1", 549.36, 750.0],
  ["TopMetal1", 599.76, 750.0], ["TopMetal1", 650.16, 750.0], ["TopMetal1", 700.56, 750.0], ["TopMetal1", 750.96, 750.0], ["TopMetal1", 801.36, 750.0],
  ["TopMetal1", 851.76, 750.0], ["TopMetal1", 902.16, 750.0], ["TopMetal1", 952.56, 750.0], ["TopMetal1", 1002.96, 750.0], ["TopMetal1", 1053.36, 750.0],
  ["TopMetal1", 1103.76, 750.0], ["TopMetal1", 1154.16, 750.0], ["TopMetal1", 1204.56, 750.0], ["TopMetal1", 1254.96, 750.0], ["TopMetal1", 1305.36, 750.0],
  ["TopMetal1", 1355.76, 750.0], ["TopMetal1", 1406.16, 750.0], ["TopMetal1", 1456.56, 750.0], ["TopMetal1", 1506.96, 750.0], ["TopMetal1", 1557.36, 750.0],
  ["TopMetal1", 1607.76, 750.0], ["TopMetal1", 1658.16, 750.0], ["TopMetal1", 1708.56, 750.0], ["TopMetal1", 1758.96, 750.0], ["TopMetal1", 1809.36, 750.0],
  ["TopMetal1", 1859.76, 750.0], ["TopMetal1", 1910.16, 750.0], ["TopMetal1", 1960.56, 750.0], ["TopMetal1", 2010.96, 750.0], ["TopMetal1", 2061.36, 750.0],
  ["TopMetal1", 2111.76, 750.0], ["TopMetal1", 2162.16, 750.0], ["TopMetal1", 2212.56, 750.0], ["TopMetal1", 2262.96, 750.0], ["TopMetal1", 2313.36, 750.0],
  ["TopMetal1", 2363.76, 750.0], ["TopMetal1", 2414.16, 750.0], ["TopMetal1", 2464.56, 750.0], ["TopMetal1", 2514.96, 750.0], ["TopMetal1", 2565.36, 750.0],
  ["TopMetal1", 2615.76, 750.0], ["TopMetal1", 2666.16, 750.0], ["TopMetal1", 45.36, 950.0], ["TopMetal1", 95.76, 950.0], ["TopMetal1", 146.16, 950.0],
  ["TopMetal1", 196.56, 950.0], ["TopMetal1", 246.96, 950.0], ["TopMetal1", 297.36, 950.0], ["TopMetal1", 347.76, 950.0], ["TopMetal1", 398.16, 950.0],
  ["TopMetal1", 448.56, 950.0], ["TopMetal1", 498.96, 950.0], ["TopMetal1", 549.36, 950.0], ["TopMetal1", 599.76, 950.0], ["TopMetal1", 650.16, 950.0],
  ["TopMetal1", 700.56, 950.0], ["TopMetal1", 750.96, 950.0], ["TopMetal1", 801.36, 950.0], ["TopMetal1", 851.76, 950.0], ["TopMetal1", 902.16, 950.0],
  ["TopMetal1", 952.56, 950.0], ["TopMetal1", 1002.96, 950.0], ["TopMetal1", 1053.36, 950.0], ["TopMetal1", 1103.76, 950.0], ["TopMetal1", 1154.16, 950.0],
  ["TopMetal1", 1204.56, 950.0], ["TopMetal1", 1254.96, 950.0], ["TopMetal1", 1305.36, 950.0], ["TopMetal1", 1355.76, 950.0], ["TopMetal1", 1406.16, 950.0],
  ["TopMetal1", 1456.56, 950.0], ["TopMetal1", 1506.96, 950.0], ["TopMetal1", 1557.36, 950.0], ["TopMetal1", 1607.76, 950.0], ["TopMetal1", 1658.16, 950.0],
  ["TopMetal1", 1708.56, 950.0], ["TopMetal1", 1758.96, 950.0], ["TopMetal1", 1809.36, 950.0], ["TopMetal1", 1859.76, 950.0], ["TopMetal1", 1910.16, 950.0],
  ["TopMetal1", 1960.56, 950.0], ["TopMetal1", 2010.96, 950.0], ["TopMetal1", 2061.36, 950.0], ["TopMetal1", 2111.76, 950.0], ["TopMetal1", 2162.16, 950.0],
  ["TopMetal1", 2212.56, 950.0], ["TopMetal1", 2262.96, 950.0], ["TopMetal1", 2313.36, 950.0], ["TopMetal1", 2363.76, 950.0], ["TopMetal1", 2414.16, 950.0],
  ["TopMetal1", 2464.56, 950.0], ["TopMetal1", 2514.96, 950.0], ["TopMetal1", 2565.36, 950.0], ["TopMetal1", 2615.76, 950.0], ["TopMetal1", 2666.16, 950.0],
  ["TopMetal1", 45.36, 1150.0], ["TopMetal1", 95.76, 1150.0], ["TopMetal1", 146.16, 1150.0], ["TopMetal1", 196.56, 1150.0], ["TopMetal1", 246.96, 1150.0],
  ["TopMetal1", 297.36, 1150.0], ["TopMetal1", 347.76, 1150.0], ["TopMetal1", 398.16, 1150.0], ["TopMetal1", 448.56, 1150.0], ["TopMetal1", 498.96, 1150.0],
  ["TopMetal1", 549.36, 1150.0], ["TopMetal1", 599.76, 1150.0], ["TopMetal1", 650.16, 1150.0], ["TopMetal1", 700.56, 1150.0], ["TopMetal1", 750.96, 1150.0],
  ["TopMetal1", 801.36, 1150.0], ["TopMetal1", 851.76, 1150.0], ["TopMetal1", 902.16, 1150.0], ["TopMetal1", 952.56, 1150.0], ["TopMetal1", 1002.96, 1150.0],
  ["TopMetal1", 1053.36, 1150.0], ["TopMetal1", 1103.76, 1150.0], ["TopMetal1", 1154.16, 1150.0], ["TopMetal1", 1204.56, 1150.0], ["TopMetal1", 1254.96, 1150.0],
  ["TopMetal1", 1305.36, 1150.0], ["TopMetal1", 1355.76, 1150.0], ["TopMetal1", 1406.16, 1150.0], ["TopMetal1", 1456.56, 1150.0], ["TopMetal1", 1506.96, 1150.0],
  ["TopMetal1", 1557.36, 1150.0], ["TopMetal1", 1607.76, 1150.0], ["TopMetal1", 1658.16, 1150.0], ["TopMetal1", 1708.56, 1150.0], ["TopMetal1", 1758.96, 1150.0],
  ["TopMetal1", 1809.36, 1150.0], ["TopMetal1", 1859.76, 1150.0], ["TopMetal1", 1910.16, 1150.0], ["TopMetal1", 1960.56, 1150.0], ["TopMetal1", 2010.96, 1150.0],
  ["TopMetal1", 2061.36, 1150.0], ["TopMetal1", 2111.76, 1150.0], ["TopMetal1", 2162.16, 1150.0], ["TopMetal1", 2212.56, 1150.0], ["TopMetal1", 2262.96, 1150.0],
  ["TopMetal1", 2313.36, 1150.0], ["TopMetal1", 2363.76, 1150.0], ["TopMetal1", 2414.16, 1150.0], ["TopMetal1", 2464.56, 1150.0], ["TopMetal1", 2514.96, 1150.0],
  ["TopMetal1", 2565.36, 1150.0], ["TopMetal1", 2615.76, 1150.0], ["TopMetal1", 2666.16, 1150.0], ["TopMetal1", 45.36, 1350.0], ["TopMetal1", 95.76, 1350.0],
  ["TopMetal1", 146.16, 1350.0], ["TopMetal1", 196.56, 1350.0], ["TopMetal1", 246.96, 1350.0], ["TopMetal1", 297.36, 1350.0], ["TopMetal1", 347.76, 1350.0],
  ["TopMetal1", 398.16, 1350.0], ["TopMetal1", 448.56, 1350.0], ["TopMetal1", 498.96, 1350.0], ["TopMetal1", 549.36, 1350.0], ["TopMetal1", 599.76, 1350.0],
  ["TopMetal1", 650.16, 1350.0], ["TopMetal1", 700.56, 1350.0], ["TopMetal1", 750.96, 1350.0], ["TopMetal1", 801.36, 1350.0], ["TopMetal1", 851.76, 1350.0],
  ["TopMetal1", 902.16, 1350.0], ["TopMetal1", 952.56, 1350.0], ["TopMetal1", 1002.96, 1350.0], ["TopMetal1", 1053.36, 1350.0], ["TopMetal1", 1103.76, 1350.0],
  ["TopMetal1", 1154.16, 1350.0], ["TopMetal1", 1204.56, 1350.0], ["TopMetal1", 1254.96, 1350.0], ["TopMetal1", 1305.36, 1350.0], ["TopMetal1", 1355.76, 1350.0],
  ["TopMetal1", 1406.16, 1350.0], ["TopMetal1", 1456.56, 1350.0], ["TopMetal1", 1506.96, 1350.0], ["TopMetal1", 1557.36, 1350.0], ["TopMetal1", 1607.76, 1350.0],
  ["TopMetal1", 1658.16, 1350.0], ["TopMetal1", 1708.56, 1350.0], ["TopMetal1", 1758.96, 1350.0], ["TopMetal1", 1809.36, 1350.0], ["TopMetal1", 1859.76, 1350.0],
  ["TopMetal1", 1910.16, 1350.0], ["TopMetal1", 1960.56, 1350.0], ["TopMetal1", 2010.96, 1350.0], ["TopMetal1", 2061.36, 1350.0], ["TopMetal1", 2111.76, 1350.0],
  ["TopMetal1", 2162.16, 1350.0], ["TopMetal1", 2212.56, 1350.0], ["TopMetal1", 2262.96, 1350.0], ["TopMetal1", 2313.36, 1350.0], ["TopMetal1", 2363.76, 1350.0],
  ["TopMetal1", 2414.16, 1350.0], ["TopMetal1", 2464.56, 1350.0], ["TopMetal1", 2514.96, 1350.0], ["TopMetal1", 2565.36, 1350.0], ["TopMetal1", 2615.76, 1350.0],
  ["TopMetal1", 2666.16, 1350.0], ["TopMetal1", 45.36, 1550.0], ["TopMetal1", 95.76, 1550.0], ["TopMetal1", 146.16, 1550.0], ["TopMetal1", 196.56, 1550.0],
  ["TopMetal1", 246.96, 1550.0], ["TopMetal1", 297.36, 1550.0], ["TopMetal1", 347.76, 1550.0], ["TopMetal1", 398.16, 1550.0], ["TopMetal1", 448.56, 1550.0],
  ["TopMetal1", 498.96, 1550.0], ["TopMetal1", 549.36, 1550.0], ["TopMetal1", 599.76, 1550.0], ["TopMetal1", 650.16, 1550.0], ["TopMetal1", 700.56, 1550.0],
  ["TopMetal1", 750.96, 1550.0], ["TopMetal1", 801.36, 1550.0], ["TopMetal1", 851.76, 1550.0], ["TopMetal1", 902.16, 1550.0], ["TopMetal1", 952.56, 1550.0],
  ["TopMetal1", 1002.96, 1550.0], ["TopMetal1", 1053.36, 1550.0], ["TopMetal1", 1103.76, 1550.0], ["TopMetal1", 1154.16, 1550.0], ["TopMetal1", 1204.56, 1550.0],
  ["TopMetal1", 1254.96, 1550.0], ["TopMetal1", 1305.36, 1550.0], ["TopMetal1", 1355.76, 1550.0], ["TopMetal1", 1406.16, 1550.0], ["TopMetal1", 1456.56, 1550.0],
  ["TopMetal1", 1506.96, 1550.0], ["TopMetal1", 1557.36, 1550.0], ["TopMetal1", 1607.76, 1550.0], ["TopMetal1", 1658.16, 1550.0], ["TopMetal1", 1708.56, 1550.0],
  ["TopMetal1", 1758.96, 1550.0], ["TopMetal1", 1809.36, 1550.0], ["TopMetal1", 1859.76, 1550.0], ["TopMetal1", 1910.16, 1550.0], ["TopMetal1", 1960.56, 1550.0],
  ["TopMetal1", 2010.96, 1550.0], ["TopMetal1", 2061.36, 1550.0], ["TopMetal1", 2111.76, 1550.0], ["TopMetal1", 2162.16, 1550.0], ["TopMetal1", 2212.56, 1550.0],
  ["TopMetal1", 2262.96, 1550.0], ["TopMetal1", 2313.36, 1550.0], ["TopMetal1", 2363.76, 1550.0], ["TopMetal1", 2414.16, 1550.0], ["TopMetal1", 2464.56, 1550.0],
  ["TopMetal1", 2514.96, 1550.0], ["TopMetal1", 2565.36, 1550.0], ["TopMetal1", 2615.76, 1550.0], ["TopMetal1", 2666.16, 1550.0], ["TopMetal1", 45.36, 1750.0],
  ["TopMetal1", 95.76, 1750.0], ["TopMetal1", 146.16, 1750.0], ["TopMetal1", 196.56, 1750.0], ["TopMetal1", 246.96, 1750.0], ["TopMetal1", 297.36, 1750.0],
  ["TopMetal1", 347.76, 1750.0], ["TopMetal1", 398.16, 1750.0], ["TopMetal1", 448.56, 1750.0], ["TopMetal1", 498.96, 1750.0], ["TopMetal1", 549.36, 1750.0],
  ["TopMetal1", 599.76, 1750.0], ["TopMetal1", 650.16, 1750.0], ["TopMetal1", 700.56, 1750.0], ["TopMetal1", 750.96, 1750.0], ["TopMetal1", 801.36, 1750.0],
  ["TopMetal1", 851.76, 1750.0], ["TopMetal1", 902.16, 1750.0], ["TopMetal1", 952.56, 1750.0], ["TopMetal1", 1002.96, 1750.0], ["TopMetal1", 1053.36, 1750.0],
  ["TopMetal1", 1103.76, 1750.0], ["TopMetal1", 1154.16, 1750.0], ["TopMetal1", 1204.56, 1750.0], ["TopMetal1", 1254.96, 1750.0], ["TopMetal1", 1305.36, 1750.0],
  ["TopMetal1", 1355.76, 1750.0], ["TopMetal1", 1406.16, 1750.0], ["TopMetal1", 1456.56, 1750.0], ["TopMetal1", 1506.96, 1750.0], ["TopMetal1", 1557.36, 1750.0],
  ["TopMetal1", 1607.76, 1750.0], ["TopMetal1", 1658.16, 1750.0], ["TopMetal1", 1708.56, 1750.0], ["TopMetal1", 1758.96, 1750.0], ["TopMetal1", 1809.36, 1750.0],
  ["TopMetal1", 1859.76, 1750.0], ["TopMetal1", 1910.16, 1750.0], ["TopMetal1", 1960.56, 1750.0], ["TopMetal1", 2010.96, 1750.0], ["TopMetal1", 2061.36, 1750.0],
  ["TopMetal1", 2111.76, 1750.0], ["TopMetal1", 2162.16, 1750.0], ["TopMetal1", 2212.56, 1750.0], ["TopMetal1", 2262.96, 1750.0], ["TopMetal1", 2313.36, 1750.0],
  ["TopMetal1", 2363.76, 1750.0], ["TopMetal1", 2414.16, 1750.0], ["TopMetal1", 2464.56, 1750.0], ["TopMetal1", 2514.96, 1750.0], ["TopMetal1", 2565.36, 1750.0],
  ["TopMetal1", 2615.76, 1750.0], ["TopMetal1", 2666.16, 1750.0], ["TopMetal1", 45.36, 1950.0], ["TopMetal1", 95.76, 1950.0], ["TopMetal1", 146.16, 1950.0],
  ["TopMetal1", 196.56, 1950.0], ["TopMetal1", 246.96, 1950.0], ["TopMetal1", 297.36, 1950.0], ["TopMetal1", 347.76, 1950.0], ["TopMetal1", 398.16, 1950.0],
  ["TopMetal1", 448.56, 1950.0], ["TopMetal1", 498.96, 1950.0], ["TopMetal1", 549.36, 1950.0], ["TopMetal1", 599.76, 1950.0], ["TopMetal1", 650.16, 1950.0],
  ["TopMetal1", 700.56, 1950.0], ["TopMetal1", 750.96, 1950.0], ["TopMetal1", 801.36, 1950.0], ["TopMetal1", 851.76, 1950.0], ["TopMetal1", 902.16, 1950.0],
  ["TopMetal1", 952.56, 1950.0], ["TopMetal1", 1002.96, 1950.0], ["TopMetal1", 1053.36, 1950.0], ["TopMetal1", 1103.76, 1950.0], ["TopMetal1", 1154.16, 1950.0],
  ["TopMetal1", 1204.56, 1950.0], ["TopMetal1", 1254.96, 1950.0], ["TopMetal1", 1305.36, 1950.0], ["TopMetal1", 1355.76, 1950.0], ["TopMetal1", 1406.16, 1950.0],
  ["TopMetal1", 1456.56, 1950.0], ["TopMetal1", 1506.96, 1950.0], ["TopMetal1", 1557.36, 1950.0], ["TopMetal1", 1607.76, 1950.0], ["TopMetal1", 1658.16, 1950.0],
  ["TopMetal1", 1708.56, 1950.0], ["TopMetal1", 1758.96, 1950.0], ["TopMetal1", 1809.36, 1950.0], ["TopMetal1", 1859.76, 1950.0], ["TopMetal1", 1910.16, 1950.0],
  ["TopMetal1", 1960.56, 1950.0], ["TopMetal1", 2010.96, 1950.0], ["TopMetal1", 2061.36, 1950.0], ["TopMetal1", 2111.76, 1950.0], ["TopMetal1", 2162.16, 1950.0],
  ["TopMetal1", 2212.56, 1950.0], ["TopMetal1", 2262.96, 1950.0], ["TopMetal1", 2313.36, 1950.0], ["TopMetal1", 2363.76, 1950.0], ["TopMetal1", 2414.16, 1950.0],
  ["TopMetal1", 2464.56, 1950.0], ["TopMetal1", 2514.96, 1950.0], ["TopMetal1", 2565.36, 1950.0], ["TopMetal1", 2615.76, 1950.0], ["TopMetal1", 2666.16, 1950.0],
]
