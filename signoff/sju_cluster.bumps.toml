# generated: the bump feed points that the top's power grid stage (flow/pdn_cluster.tcl) writes to
# build/sju_cluster/pnr/bump_sources.toml, copied here under [power] by make signoff-bumps
[power]
sources.VDD = [["M9", 23.128, 34.680], ["M9", 23.128, 134.680], ["M9", 23.128, 234.680], ["M9", 73.128, 84.680], ["M9", 73.128, 184.680], ["M9", 73.128, 284.680], ["M9", 123.128, 34.680], ["M9", 123.128, 134.680], ["M9", 123.128, 234.680], ["M9", 173.128, 84.680], ["M9", 173.128, 184.680], ["M9", 173.128, 284.680], ["M9", 223.128, 34.680], ["M9", 223.128, 134.680], ["M9", 223.128, 234.680], ["M9", 273.128, 84.680], ["M9", 273.128, 184.680], ["M9", 273.128, 284.680], ["M9", 323.128, 34.680], ["M9", 323.128, 134.680], ["M9", 323.128, 234.680], ["M9", 373.128, 84.680], ["M9", 373.128, 184.680], ["M9", 373.128, 284.680], ["M9", 423.128, 34.680], ["M9", 423.128, 134.680], ["M9", 423.128, 234.680], ["M9", 473.128, 84.680], ["M9", 473.128, 184.680], ["M9", 473.128, 284.680], ["M9", 523.128, 34.680], ["M9", 523.128, 134.680], ["M9", 523.128, 234.680]]
sources.VSS = [["M9", 31.128, 84.680], ["M9", 31.128, 184.680], ["M9", 31.128, 284.680], ["M9", 81.128, 134.680], ["M9", 81.128, 234.680], ["M9", 81.128, 334.680], ["M9", 131.128, 84.680], ["M9", 131.128, 184.680], ["M9", 131.128, 284.680], ["M9", 181.128, 134.680], ["M9", 181.128, 234.680], ["M9", 181.128, 334.680], ["M9", 231.128, 84.680], ["M9", 231.128, 184.680], ["M9", 231.128, 284.680], ["M9", 281.128, 134.680], ["M9", 281.128, 234.680], ["M9", 281.128, 334.680], ["M9", 331.128, 84.680], ["M9", 331.128, 184.680], ["M9", 331.128, 284.680], ["M9", 381.128, 134.680], ["M9", 381.128, 234.680], ["M9", 381.128, 334.680], ["M9", 431.128, 84.680], ["M9", 431.128, 184.680], ["M9", 431.128, 284.680], ["M9", 481.128, 134.680], ["M9", 481.128, 234.680], ["M9", 481.128, 334.680], ["M9", 531.128, 84.680], ["M9", 531.128, 184.680], ["M9", 531.128, 284.680]]
