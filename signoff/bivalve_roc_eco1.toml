# Bivalve-ROC release 1.1 sign-off configuration: ECO 1 on release 1.0

include = "signoff/bivalve_roc.limits.toml"
design = "build/eco1/design.json"
patience = 3

# The synthesized netlist is the patched RTL's, which the ECO's cones come from
[files]
synth = "build/eco1/synth/bivalve_roc.v"
def = "build/eco1/flow/routed.def"
gds = "build/eco1/flow/final.gds"

# The ECO starts from release 1.0's routed layout, which make rebuilds from
# the frozen sources, and keeps its ports, pins, outline, every placed cell
# and its clock tree. The cells that the ECO removed are listed in the
# exceptions below. The clock tree gains the new register's clock gate, its two
# leaf buffers and its eleven flops. The fill cells are taken out for the
# placer and inserted again, and the comparison does not count them.
[frozen]
start = "build/flow/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the old cones of the changed registers are removed (placement), and BUSY_HYSTERESIS adds eleven flops behind a clock gate of its own with two leaf buffers (clock tree)"
except = [
    "u_core.u_config_regs.busy_hysteresis[*]$_DFF_PN0_",
    "u_core.u_config_regs.u_busy_hysteresis_gate.u_cell",
    "eco1_clkbuf_*",
    # removed cells: written by eco/frozen_except.py from the ECO stage's report
    "_34497_",
    "_41037_",
    "_41038_",
    "_43608_",
    "_43610_",
    "_43614_",
    "_43619_",
    "_43646_",
    "_43647_",
    "_43653_",
    "_43654_",
    "_43677_",
    "_43678_",
    "_43679_",
    "_43684_",
    "_43686_",
    "_43687_",
    "_43688_",
    "_43689_",
    "_43690_",
    "_43691_",
    "_43695_",
    "_43701_",
    "_43702_",
    "_43703_",
    "_43704_",
    "_43705_",
    "_43708_",
    "_43709_",
    "_43714_",
    "_43717_",
    "_43718_",
    "_43719_",
    "_43721_",
    "_43725_",
    "_43726_",
    "_43727_",
    "_43730_",
    "_43732_",
    "_43737_",
    "_43742_",
    "_43751_",
    "_43752_",
    "_43757_",
    "_43759_",
    "_43761_",
    "_43766_",
    "_43769_",
    "_43770_",
    "_43771_",
    "_43781_",
    "_43786_",
    "_43787_",
    "_43792_",
    "_43794_",
    "_43796_",
    "_43798_",
    "_43799_",
    "_43803_",
    "_43804_",
    "_43807_",
    "_43812_",
    "_43813_",
    "_43815_",
    "_43817_",
    "_43818_",
    "_43819_",
    "_43824_",
    "_43825_",
    "_43826_",
    "_43827_",
    "_43828_",
    "_43829_",
    "_43831_",
    "_43832_",
    "_43837_",
    "_43838_",
    "_43839_",
    "_43840_",
    "_43841_",
    "_43844_",
    "_43845_",
    "_43849_",
    "_43850_",
    "_43851_",
    "_43855_",
    "_43856_",
    "_43857_",
    "_43859_",
    "_43860_",
    "_43861_",
    "_43862_",
    "_43863_",
    "_43866_",
    "_43867_",
    "_43868_",
    "_43869_",
    "_43870_",
    "_43871_",
    "_43872_",
    "_43873_",
    "_43874_",
    "_43875_",
    "_43876_",
    "_43877_",
    "_43878_",
    "_43879_",
    "_43880_",
    "_43881_",
    "_43884_",
    "_43885_",
    "_43886_",
    "_43890_",
    "_43891_",
    "_43892_",
    "_43893_",
    "_43895_",
    "_43896_",
    "_43897_",
    "_43899_",
    "_43900_",
    "_43901_",
    "_43902_",
    "_43907_",
    "_43908_",
    "_43909_",
    "_43910_",
    "_43911_",
    "_43912_",
    "_43913_",
    "_43914_",
    "_43915_",
    "_43916_",
    "_43918_",
    "_43919_",
    "_43924_",
    "_43925_",
    "_43926_",
    "_43927_",
    "_43928_",
    "_43929_",
    "_43930_",
    "_43931_",
    "_43932_",
    "_43933_",
    "_43934_",
    "_43935_",
    "_43936_",
    "_43937_",
    "_43938_",
    "_43939_",
    "_43940_",
    "_43941_",
    "_43942_",
    "_43943_",
    "_43948_",
    "_43949_",
    "_43950_",
    "_43951_",
    "_43952_",
    "_43953_",
    "_43954_",
    "_43956_",
    "_43957_",
    "_43958_",
    "_43959_",
    "_43960_",
    "_43961_",
    "_43962_",
    "_43963_",
    "_43964_",
    "_43965_",
    "_43966_",
    "_43967_",
    "_43968_",
    "_43969_",
    "_43974_",
    "_43975_",
    "_43980_",
    "_43981_",
    "_43982_",
    "_43984_",
    "_43985_",
    "_43988_",
    "_43989_",
    "_43990_",
    "_43991_",
    "_43992_",
    "_43993_",
    "_43994_",
    "_43995_",
    "_43996_",
    "_43997_",
    "_43998_",
    "_43999_",
    "_44000_",
    "_44001_",
    "_44002_",
    "_44003_",
    "_44004_",
    "_44005_",
    "_44006_",
    "_44007_",
    "_44008_",
    "_44009_",
    "_44010_",
    "_44011_",
    "_44012_",
    "_44013_",
    "_44016_",
    "_44017_",
    "_44018_",
    "_44019_",
    "_44020_",
    "_44021_",
    "_44022_",
    "_44023_",
    "_44024_",
    "_44025_",
    "_44026_",
    "_44027_",
    "_44028_",
    "_44029_",
    "_44030_",
    "_44031_",
    "_44033_",
    "_44034_",
    "_44035_",
    "_44036_",
    "_44037_",
    "_44038_",
    "_44039_",
    "_44040_",
    "_44041_",
    "_44046_",
    "_44047_",
    "_44048_",
    "_44049_",
    "_44050_",
    "_44053_",
    "_44054_",
    "_44055_",
    "_44056_",
    "_44057_",
    "_44058_",
    "_44059_",
    "_44060_",
    "_44061_",
    "_44062_",
    "_44065_",
    "_44066_",
    "_44067_",
    "_44068_",
    "_44069_",
    "_44071_",
    "_44072_",
    "_44073_",
    "_44074_",
    "_44075_",
    "_44076_",
    "_44077_",
    "_44079_",
    "_44080_",
    "_44081_",
    "_44082_",
    "_44083_",
    "_44084_",
    "_44085_",
    "_44086_",
    "_44087_",
    "_44089_",
    "_44090_",
    "_44091_",
    "_44092_",
    "_44093_",
    "_44094_",
    "_44095_",
    "_44096_",
    "_44097_",
    "_44098_",
    "_44099_",
    "_44100_",
    "_44101_",
    "_44102_",
    "_44103_",
    "_44104_",
    "_44105_",
    "_44106_",
    "_44107_",
    "_44108_",
    "_44109_",
    "_44111_",
    "_44112_",
    "_44113_",
    "_44117_",
    "_44118_",
    "_44119_",
    "_44120_",
    "_44121_",
    "_44122_",
    "_44123_",
    "_44125_",
    "_44126_",
    "_44127_",
    "_44131_",
    "_44132_",
    "_44133_",
    "_44134_",
    "_44135_",
    "_44136_",
    "_44137_",
    "_44138_",
    "_44139_",
    "_44144_",
    "_44147_",
    "_44151_",
    "_44152_",
    "_44153_",
    "_44154_",
    "_44155_",
    "_44156_",
    "_44157_",
    "_44161_",
    "_44163_",
    "_44166_",
    "_44167_",
    "_44168_",
    "_44169_",
    "_44170_",
    "_44175_",
    "_44176_",
    "_44177_",
    "_44178_",
    "_44179_",
    "_44180_",
    "_44181_",
    "_44182_",
    "_44183_",
    "_44184_",
    "_44186_",
    "_44187_",
    "_44188_",
    "_44189_",
    "_44190_",
    "_44191_",
    "_44192_",
    "_44193_",
    "_44194_",
    "_44195_",
    "_44196_",
    "_44197_",
    "_44198_",
    "_44199_",
    "_44200_",
    "_44201_",
    "_44204_",
    "_44206_",
    "_44208_",
    "_44209_",
    "_44211_",
    "_44212_",
    "_44213_",
    "_44214_",
    "_44215_",
    "_44216_",
    "_44220_",
    "_44222_",
    "_44223_",
    "_44224_",
    "_44225_",
    "_44226_",
    "_44227_",
    "_44228_",
    "_44233_",
    "_44234_",
    "_44235_",
    "_44236_",
    "_44241_",
    "_44242_",
    "_44244_",
    "_44245_",
    "_44246_",
    "_44247_",
    "_44248_",
    "_44249_",
    "_44250_",
    "_44251_",
    "_44252_",
    "_44253_",
    "_44255_",
    "_44256_",
    "_44257_",
    "_44258_",
    "_44259_",
    "_44260_",
    "_44261_",
    "_44262_",
    "_44265_",
    "_44267_",
    "_44268_",
    "_44269_",
    "_44270_",
    "_44271_",
    "_44272_",
    "_44273_",
    "_44274_",
    "_44275_",
    "_44276_",
    "_44278_",
    "_44279_",
    "_44280_",
    "_44281_",
    "_44282_",
    "_44283_",
    "_44284_",
    "_44285_",
    "_44286_",
    "_44287_",
    "_44288_",
    "_44289_",
    "_44290_",
    "_44291_",
    "_44292_",
    "_44294_",
    "_44297_",
    "_44298_",
    "_44299_",
    "_44300_",
    "_44301_",
    "_44302_",
    "_44303_",
    "_44304_",
    "_44305_",
    "_44306_",
    "_44308_",
    "_44309_",
    "_44310_",
    "_44311_",
    "_44312_",
    "_44313_",
    "_44314_",
    "_44315_",
    "_44316_",
    "_44317_",
    "_44319_",
    "_44320_",
    "_44321_",
    "_44322_",
    "_44323_",
    "_44324_",
    "_44325_",
    "_44326_",
    "_44327_",
    "_44328_",
    "_44330_",
    "_44331_",
    "_44332_",
    "_44333_",
    "_44334_",
    "_44335_",
    "_44336_",
    "_44337_",
    "_44338_",
    "_44339_",
    "_44340_",
    "_44341_",
    "_44342_",
    "_44343_",
    "_44344_",
    "_44345_",
    "_44346_",
    "_44347_",
    "_44348_",
    "_44349_",
    "_44350_",
    "_44351_",
    "_44352_",
    "_44353_",
    "_44354_",
    "_44355_",
    "_44356_",
    "_44357_",
    "_44358_",
    "_44359_",
    "_44360_",
    "_44361_",
    "_44362_",
    "_44363_",
    "_44365_",
    "_44366_",
    "_44367_",
    "_44368_",
    "_44369_",
    "_44370_",
    "_44371_",
    "_44372_",
    "_44373_",
    "_44374_",
    "_44375_",
    "_44376_",
    "_44377_",
    "_44378_",
    "_44379_",
    "_44380_",
    "_44381_",
    "_44382_",
    "_44383_",
    "_44385_",
    "_44386_",
    "_44387_",
    "_44388_",
    "_44389_",
    "_44390_",
    "_44391_",
    "_44392_",
    "_44393_",
    "_44394_",
    "_44395_",
    "_44396_",
    "_44397_",
    "_44398_",
    "_44399_",
    "_44400_",
    "_44401_",
    "_44402_",
    "_44403_",
    "_44404_",
    "_44405_",
    "_44406_",
    "_44407_",
    "_44408_",
    "_44409_",
    "_44410_",
    "_44411_",
    "_44412_",
    "_67212_",
    "_67213_",
    "_67523_",
    "_67524_",
    "_67548_",
    "_67549_",
    "_67857_",
    "_67858_",
    "_67859_",
    "_67860_",
    "_67861_",
    "_67862_",
    "_67863_",
    "_67864_",
    "_67865_",
    "_67866_",
    "_67867_",
    "_67868_",
    "_67869_",
    "_67870_",
    "_67871_",
    "_67872_",
    "_67873_",
    "_67874_",
    "_67875_",
    "_67876_",
    "_67877_",
    "_67878_",
    "_67879_",
    "_67880_",
    "_67881_",
    "_67882_",
    "_67883_",
    "_67884_",
    "_67885_",
    "_67886_",
    "_67887_",
    "_67888_",
    "_67889_",
    "_67890_",
    "_67891_",
    "_67892_",
    "_67893_",
    "_67894_",
    "_67895_",
    "_67896_",
    "_67897_",
    "_67898_",
    "_67899_",
    "_67900_",
    "_67901_",
    "_67902_",
    "_67903_",
    "_67904_",
    "_67905_",
    "_67906_",
    "_67907_",
    "_67908_",
    "_67909_",
    "_67910_",
    "_67911_",
    "_67912_",
    "_67913_",
    "_67914_",
    "_67915_",
    "_67916_",
    "_67917_",
    "_67918_",
    "_67919_",
    "_67920_",
    "_67921_",
    "_67922_",
    "_67923_",
    "_67924_",
    "_67925_",
    "_67926_",
    "_67927_",
    "_67928_",
    "_67929_",
    "_67930_",
    "_67931_",
    "_67932_",
    "_67933_",
    "_67934_",
    "_67935_",
    "_67936_",
    "_67937_",
    "fanout18297",
    "fanout18364",
    "fanout18368",
    "fanout18371",
    "fanout18388",
    "fanout18389",
    "fanout18396",
    "fanout24163",
    "fanout24182",
    "fanout24223",
    "fanout24275",
    "fanout24283",
    "rebuffer11054",
    "rebuffer11055",
    "rebuffer11491",
    "rebuffer11566",
    "rebuffer11641",
    "rebuffer11657",
    "rebuffer11662",
    "rebuffer11663",
    "rebuffer11665",
    "rebuffer11666",
    "rebuffer11667",
    "rebuffer11672",
    "rebuffer11674",
    "rebuffer11675",
    "rebuffer11677",
    "rebuffer11678",
    "rebuffer11751",
    "rebuffer11752",
    "rebuffer11754",
    "rebuffer11756",
    "rebuffer11758",
    "rebuffer11761",
    "rebuffer11763",
    "rebuffer11776",
    "rebuffer11778",
    "rebuffer14374",
    "rebuffer16332",
    "rebuffer16431",
    "rebuffer16648",
    "rebuffer16772",
    "rebuffer16848",
    "rebuffer16849",
    "rebuffer16861",
    "rebuffer16876",
    "rebuffer16884",
    "rebuffer16889",
    "rebuffer16895",
    "rebuffer16896",
    "rebuffer16901",
    "rebuffer16907",
    "rebuffer16908",
    "rebuffer5862",
    "rebuffer5865",
    "rebuffer5871",
    "rebuffer5876",
    "rebuffer5892",
    "rebuffer5894",
    "rebuffer5896",
    "rebuffer5898",
    "rebuffer5905",
    "rebuffer5912",
    "rebuffer8764",
    "rebuffer9990",
    "rebuffer9995",
    "remap19789",
    "remap19837",
    # end of removed cells
]

# Bounds of the change, from the trial synthesis and the change list
# (ECO 1 plan, section Size)
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "cells_removed"
max = 1200

[[goal]]
figure = "cells_resized"
max = 50

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4000

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# pad cells are timed from the kit's I/O Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# pad ring cells without Liberty views of their own; the I/O LEF gives every
# pad cell's abstract
[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# The board's 8 pF lies above the output pads' own Liberty limit (2.6 pF at
# slow), while their tables reach 30 pF; see the specification, board interface.
[[timing.macro_pin]]
name = ["u_pad_out_clk/pad", "u_pad_out_frame/pad", "g_out_pad*.u_pad/pad", "u_pad_busy/pad", "u_pad_ring_out/pad"]
reason = "8 pF board load on the output pads, above their Liberty capacitance limit"

[decks]
extra_rules = false

[power]
workload = "test=workload"

# Scan chains are stitched in the layout after the first placement. The scan
# output muxes are in the RTL with their scan inputs low, so out_data[5:0]
# compares with the RTL while test_mode is low.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains and lockup latches are stitched after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

# Crossings and asynchronous inputs, as the specification's sections Clocks
# and domains and Resets list them
[[crossing]]
scheme = "synchroniser"
from = ["orbit"]
reason = "orbit marker from the board, asynchronous to clk, through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "chip reset pin, asserted at once and released through each domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_config_regs.link_enable", "u_core.u_core_reset.stage_2"]
modes = ["func"]
reason = "a link's reset is the core reset and its enable bit, released through the link domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.g_link[*].u_link_rx.u_fifo.write_gray", "u_core.g_link[*].u_link_rx.u_fifo.read_gray", "u_core.g_link[*].u_link_rx.relock_toggle", "u_core.g_link[*].u_link_rx.u_monitor.toggle", "u_core.u_config_ring.frame_toggle"]
reason = "Gray FIFO pointers and toggle handshakes, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_core.g_link[*].u_link_rx.u_fifo.storage"]
reason = "link FIFO words, read in the core only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_config_ring.frame"]
reason = "ring frame, held from one load to the next and taken by the core behind the synchronized frame toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_config_regs.result"]
to = ["u_core.u_config_ring.shift"]
reason = "read result, held in the core from its execution to the next ring load, a whole ring transaction later (specification, Configuration ring and registers; bench test [R17])"

# Mutants of the ECO's new RTL lines, each planted in the patched copy; the
# hysteresis cases or the settings benches must catch every one. The mutant
# that turns the release mark's "below" into "not above" is left out: at equal
# values both give 0, so no input tells them apart.

[[fault]]
patch = "tests/cases/eco1_fault_address.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_clamp.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_compare.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_difference.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_gate.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_other_link.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_read.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_release_only.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_reset.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_swapped.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_threshold_only.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"

[[fault]]
patch = "tests/cases/eco1_fault_write.patch"
command = "make --no-print-directory eco1-mutant-tests"
says = "eco1-mutant-tests: FAILED"
