`verilator_config

// cell and macro models are behavioural stand-ins, not design code
lint_off -file "*tb/models/*"

// the top's own scan inputs are read only once the chains are stitched
lint_off -rule UNUSEDSIGNAL -file "*rtl/sju_cluster.sv" -match "*scan_in*"

// registers are word aligned, so the byte offset is ignored
lint_off -rule UNUSEDSIGNAL -file "*rtl/sju_axi_regs.sv" -match "*axi_*addr*"

// each domain's reset reaches the asynchronous port gates and the synchronous reset stages
lint_off -rule SYNCASYNCNET -file "*rtl/sju_cluster.sv"
