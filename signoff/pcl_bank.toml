include = "signoff/pcl_bank.limits.toml"
design = "designs/pcl_bank.json"

# The flow's folder, which a trial build elsewhere can name with -D
[vars]
bank_work = "build/pcl_bank"

[files]
synth = "$bank_work/results/asap7/pcl_bank/base/1_2_yosys.v"
odb = "$bank_work/results/asap7/pcl_bank/base/6_final.odb"
gds = "$bank_work/results/asap7/pcl_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pcl_bank_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pcl_bank_scan.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in after the floorplan and stitched after global placement"

# Bank port budgets, the ones that the top was built against (the bank's
# functional constraints, taken from the routed top's flat timing)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
