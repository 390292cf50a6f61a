# generated: the bump feed points that the top's power grid stage (flow/pdn_cluster.tcl) writes to
# build/sju_cluster/pnr/bump_sources.toml, copied here under [power] by make signoff-bumps
[power]
sources.VDD = [["M9", 31.498, 29.370], ["M9", 31.498, 30.970], ["M9", 31.498, 32.570], ["M9", 31.498, 34.170], ["M9", 31.498, 35.770], ["M9", 31.498, 37.370], ["M9", 31.498, 38.970], ["M9", 31.498, 40.570], ["M9", 31.498, 42.170], ["M9", 31.498, 43.770], ["M9", 25.248, 29.370], ["M9", 25.248, 30.970], ["M9", 25.248, 32.570], ["M9", 25.248, 34.170], ["M9", 25.248, 35.770], ["M9", 25.248, 37.370], ["M9", 25.248, 38.970], ["M9", 25.248, 40.570], ["M9", 25.248, 42.170], ["M9", 25.248, 43.770], ["M9", 31.498, 129.370], ["M9", 31.498, 130.970], ["M9", 31.498, 132.570], ["M9", 31.498, 134.170], ["M9", 31.498, 135.770], ["M9", 31.498, 137.370], ["M9", 31.498, 138.970], ["M9", 31.498, 140.570], ["M9", 31.498, 142.170], ["M9", 31.498, 143.770], ["M9", 25.248, 129.370], ["M9", 25.248, 130.970], ["M9", 25.248, 132.570], ["M9", 25.248, 134.170], ["M9", 25.248, 135.770], ["M9", 25.248, 137.370], ["M9", 25.248, 138.970], ["M9", 25.248, 140.570], ["M9", 25.248, 142.170], ["M9", 25.248, 143.770], ["M9", 31.498, 229.370], ["M9", 31.498, 230.970], ["M9", 31.498, 232.570], ["M9", 31.498, 234.170], ["M9", 31.498, 235.770], ["M9", 31.498, 237.370], ["M9", 31.498, 238.970], ["M9", 31.498, 240.570], ["M9", 31.498, 242.170], ["M9", 31.498, 243.770], ["M9", 25.248, 229.370], ["M9", 25.248, 230.970], ["M9", 25.248, 232.570], ["M9", 25.248, 234.170], ["M9", 25.248, 235.770], ["M9", 25.248, 237.370], ["M9", 25.248, 238.970], ["M9", 25.248, 240.570], ["M9", 25.248, 242.170], ["M9", 25.248, 243.770], ["M9", 31.498, 329.370], ["M9", 31.498, 330.970], ["M9", 31.498, 332.570], ["M9", 31.498, 334.170], ["M9", 31.498, 335.770], ["M9", 31.498, 337.370], ["M9", 31.498, 338.970], ["M9", 31.498, 340.570], ["M9", 31.498, 342.170], ["M9", 31.498, 343.770], ["M9", 25.248, 329.370], ["M9", 25.248, 330.970], ["M9", 25.248, 332.570], ["M9", 25.248, 334.170], ["M9", 25.248, 335.770], ["M9", 25.248, 337.370], ["M9", 25.248, 338.970], ["M9", 25.248, 340.570], ["M9", 25.248, 342.170], ["M9", 25.248, 343.770], ["M9", 81.498, 79.370], ["M9", 81.498, 80.970], ["M9", 81.498, 82.570], ["M9", 81.498, 84.170], ["M9", 81.498, 85.770], ["M9", 81.498, 87.370], ["M9", 81.498, 88.970], ["M9", 81.498, 90.570], ["M9", 81.498, 92.170], ["M9", 81.498, 93.770], ["M9", 75.248, 79.370], ["M9", 75.248, 80.970], ["M9", 75.248, 82.570], ["M9", 75.248, 84.170], ["M9", 75.248, 85.770], ["M9", 75.248, 87.370], ["M9", 75.248, 88.970], ["M9", 75.248, 90.570], ["M9", 75.248, 92.170], ["M9", 75.248, 93.770], ["M9", 81.498, 179.370], ["M9", 81.498, 180.970], ["M9", 81.498, 182.570], ["M9", 81.498, 184.170], ["M9", 81.498, 185.770], ["M9", 81.498, 187.370], ["M9", 81.498, 188.970], ["M9", 81.498, 190.570], ["M9", 81.498, 192.170], ["M9", 81.498, 193.770], ["M9", 75.248, 179.370], ["M9", 75.248, 180.970], ["M9", 75.248, 182.570], ["M9", 75.248, 184.170], ["M9", 75.248, 185.770], ["M9", 75.248, 187.370], ["M9", 75.248, 188.970], ["M9", 75.248, 190.570], ["M9", 75.248, 192.170], ["M9", 75.248, 193.770], ["M9", 81.498, 279.370], ["M9", 81.498, 280.970], ["M9", 81.498, 282.570], ["M9", 81.498, 284.170], ["M9", 81.498, 285.770], ["M9", 81.498, 287.370], ["M9", 81.498, 288.970], ["M9", 81.498, 290.570], ["M9", 81.498, 292.170], ["M9", 81.498, 293.770], ["M9", 75.248, 279.370], ["M9", 75.248, 280.970], ["M9", 75.248, 282.570], ["M9", 75.248, 284.170], ["M9", 75.248, 285.770], ["M9", 75.248, 287.370], ["M9", 75.248, 288.970], ["M9", 75.248, 290.570], ["M9", 75.248, 292.170], ["M9", 75.248, 293.770], ["M9", 131.498, 29.370], ["M9", 131.498, 30.970], ["M9", 131.498, 32.570], ["M9", 131.498, 34.170], ["M9", 131.498, 35.770], ["M9", 131.498, 37.370], ["M9", 131.498, 38.970], ["M9", 131.498, 40.570], ["M9", 131.498, 42.170], ["M9", 131.498, 43.770], ["M9", 125.248, 29.370], ["M9", 125.248, 30.970], ["M9", 125.248, 32.570], ["M9", 125.248, 34.170], ["M9", 125.248, 35.770], ["M9", 125.248, 37.370], ["M9", 125.248, 38.970], ["M9", 125.248, 40.570], ["M9", 125.248, 42.170], ["M9", 125.248, 43.770], ["M9", 131.498, 129.370], ["M9", 131.498, 130.970], ["M9", 131.498, 132.570], ["M9", 131.498, 134.170], ["M9", 131.498, 135.770], ["M9", 131.498, 137.370], ["M9", 131.498, 138.970], ["M9", 131.498, 140.570], ["M9", 131.498, 142.170], ["M9", 131.498, 143.770], ["M9", 125.248, 129.370], ["M9", 125.248, 130.970], ["M9", 125.248, 132.570], ["M9", 125.248, 134.170], ["M9", 125.248, 135.770], ["M9", 125.248, 137.370], ["M9", 125.248, 138.970], ["M9", 125.248, 140.570], ["M9", 125.248, 142.170], ["M9", 125.248, 143.770], ["M9", 131.498, 229.370], ["M9", 131.498, 230.970], ["M9", 131.498, 232.570], ["M9", 131.498, 234.170], ["M9", 131.498, 235.770], ["M9", 131.498, 237.370], ["M9", 131.498, 238.970], ["M9", 131.498, 240.570], ["M9", 131.498, 242.170], ["M9", 131.498, 243.770], ["M9", 125.248, 229.370], ["M9", 125.248, 230.970], ["M9", 125.248, 232.570], ["M9", 125.248, 234.170], ["M9", 125.248, 235.770], ["M9", 125.248, 237.370], ["M9", 125.248, 238.970], ["M9", 125.248, 240.570], ["M9", 125.248, 242.170], ["M9", 125.248, 243.770], ["M9", 131.498, 329.370], ["M9", 131.498, 330.970], ["M9", 131.498, 332.570], ["M9", 131.498, 334.170], ["M9", 131.498, 335.770], ["M9", 131.498, 337.370], ["M9", 131.498, 338.970], ["M9", 131.498, 340.570], ["M9", 131.498, 342.170], ["M9", 131.498, 343.770], ["M9", 125.248, 329.370], ["M9", 125.248, 330.970], ["M9", 125.248, 332.570], ["M9", 125.248, 334.170], ["M9", 125.248, 335.770], ["M9", 125.248, 337.370], ["M9", 125.248, 338.970], ["M9", 125.248, 340.570], ["M9", 125.248, 342.170], ["M9", 125.248, 343.770], ["M9", 181.498, 79.370], ["M9", 181.498, 80.970], ["M9", 181.498, 82.570], ["M9", 181.498, 84.170], ["M9", 181.498, 85.770], ["M9", 181.498, 87.370], ["M9", 181.498, 88.970], ["M9", 181.498, 90.570], ["M9", 181.498, 92.170], ["M9", 181.498, 93.770], ["M9", 175.248, 79.370], ["M9", 175.248, 80.970], ["M9", 175.248, 82.570], ["M9", 175.248, 84.170], ["M9", 175.248, 85.770], ["M9", 175.248, 87.370], ["M9", 175.248, 88.970], ["M9", 175.248, 90.570], ["M9", 175.248, 92.170], ["M9", 175.248, 93.770], ["M9", 181.498, 179.370], ["M9", 181.498, 180.970], ["M9", 181.498, 182.570], ["M9", 181.498, 184.170], ["M9", 181.498, 185.770], ["M9", 181.498, 187.370], ["M9", 181.498, 188.970], ["M9", 181.498, 190.570], ["M9", 181.498, 192.170], ["M9", 181.498, 193.770], ["M9", 175.248, 179.370], ["M9", 175.248, 180.970], ["M9", 175.248, 182.570], ["M9", 175.248, 184.170], ["M9", 175.248, 185.770], ["M9", 175.248, 187.370], ["M9", 175.248, 188.970], ["M9", 175.248, 190.570], ["M9", 175.248, 192.170], ["M9", 175.248, 193.770], ["M9", 181.498, 279.370], ["M9", 181.498, 280.970], ["M9", 181.498, 282.570], ["M9", 181.498, 284.170], ["M9", 181.498, 285.770], ["M9", 181.498, 287.370], ["M9", 181.498, 288.970], ["M9", 181.498, 290.570], ["M9", 181.498, 292.170], ["M9", 181.498, 293.770], ["M9", 175.248, 279.370], ["M9", 175.248, 280.970], ["M9", 175.248, 282.570], ["M9", 175.248, 284.170], ["M9", 175.248, 285.770], ["M9", 175.248, 287.370], ["M9", 175.248, 288.970], ["M9", 175.248, 290.570], ["M9", 175.248, 292.170], ["M9", 175.248, 293.770], ["M9", 231.498, 29.370], ["M9", 231.498, 30.970], ["M9", 231.498, 32.570], ["M9", 231.498, 34.170], ["M9", 231.498, 35.770], ["M9", 231.498, 37.370], ["M9", 231.498, 38.970], ["M9", 231.498, 40.570], ["M9", 231.498, 42.170], ["M9", 231.498, 43.770], ["M9", 225.248, 29.370], ["M9", 225.248, 30.970], ["M9", 225.248, 32.570], ["M9", 225.248, 34.170], ["M9", 225.248, 35.770], ["M9", 225.248, 37.370], ["M9", 225.248, 38.970], ["M9", 225.248, 40.570], ["M9", 225.248, 42.170], ["M9", 225.248, 43.770], ["M9", 231.498, 129.370], ["M9", 231.498, 130.970], ["M9", 231.498, 132.570], ["M9", 231.498, 134.170], ["M9", 231.498, 135.770], ["M9", 231.498, 137.370], ["M9", 231.498, 138.970], ["M9", 231.498, 140.570], ["M9", 231.498, 142.170], ["M9", 231.498, 143.770], ["M9", 225.248, 129.370], ["M9", 225.248, 130.970], ["M9", 225.248, 132.570], ["M9", 225.248, 134.170], ["M9", 225.248, 135.770], ["M9", 225.248, 137.370], ["M9", 225.248, 138.970], ["M9", 225.248, 140.570], ["M9", 225.248, 142.170], ["M9", 225.248, 143.770], ["M9", 231.498, 229.370], ["M9", 231.498, 230.970], ["M9", 231.498, 232.570], ["M9", 231.498, 234.170], ["M9", 231.498, 235.770], ["M9", 231.498, 237.370], ["M9", 231.498, 238.970], ["M9", 231.498, 240.570], ["M9", 231.498, 242.170], ["M9", 231.498, 243.770], ["M9", 225.248, 229.370], ["M9", 225.248, 230.970], ["M9", 225.248, 232.570], ["M9", 225.248, 234.170], ["M9", 225.248, 235.770], ["M9", 225.248, 237.370], ["M9", 225.248, 238.970], ["M9", 225.248, 240.570], ["M9", 225.248, 242.170], ["M9", 225.248, 243.770], ["M9", 231.498, 329.370], ["M9", 231.498, 330.970], ["M9", 231.498, 332.570], ["M9", 231.498, 334.170], ["M9", 231.498, 335.770], ["M9", 231.498, 337.370], ["M9", 231.498, 338.970], ["M9", 231.498, 340.570], ["M9", 231.498, 342.170], ["M9", 231.498, 343.770], ["M9", 225.248, 329.370], ["M9", 225.248, 330.970], ["M9", 225.248, 332.570], ["M9", 225.248, 334.170], ["M9", 225.248, 335.770], ["M9", 225.248, 337.370], ["M9", 225.248, 338.970], ["M9", 225.248, 340.570], ["M9", 225.248, 342.170], ["M9", 225.248, 343.770], ["M9", 281.498, 79.370], ["M9", 281.498, 80.970], ["M9", 281.498, 82.570], ["M9", 281.498, 84.170], ["M9", 281.498, 85.770], ["M9", 281.498, 87.370], ["M9", 281.498, 88.970], ["M9", 281.498, 90.570], ["M9", 281.498, 92.170], ["M9", 281.498, 93.770], ["M9", 275.248, 79.370], ["M9", 275.248, 80.970], ["M9", 275.248, 82.570], ["M9", 275.248, 84.170], ["M9", 275.248, 85.770], ["M9", 275.248, 87.370], ["M9", 275.248, 88.970], ["M9", 275.248, 90.570], ["M9", 275.248, 92.170], ["M9", 275.248, 93.770], ["M9", 281.498, 179.370], ["M9", 281.498, 180.970], ["M9", 281.498, 182.570], ["M9", 281.498, 184.170], ["M9", 281.498, 185.770], ["M9", 281.498, 187.370], ["M9", 281.498, 188.970], ["M9", 281.498, 190.570], ["M9", 281.498, 192.170], ["M9", 281.498, 193.770], ["M9", 275.248, 179.370], ["M9", 275.248, 180.970], ["M9", 275.248, 182.570], ["M9", 275.248, 184.170], ["M9", 275.248, 185.770], ["M9", 275.248, 187.370], ["M9", 275.248, 188.970], ["M9", 275.248, 190.570], ["M9", 275.248, 192.170], ["M9", 275.248, 193.770], ["M9", 281.498, 279.370], ["M9", 281.498, 280.970], ["M9", 281.498, 282.570], ["M9", 281.498, 284.170], ["M9", 281.498, 285.770], ["M9", 281.498, 287.370], ["M9", 281.498, 288.970], ["M9", 281.498, 290.570], ["M9", 281.498, 292.170], ["M9", 281.498, 293.770], ["M9", 275.248, 279.370], ["M9", 275.248, 280.970], ["M9", 275.248, 282.570], ["M9", 275.248, 284.170], ["M9", 275.248, 285.770], ["M9", 275.248, 287.370], ["M9", 275.248, 288.970], ["M9", 275.248, 290.570], ["M9", 275.248, 292.170], ["M9", 275.248, 293.770], ["M9", 331.498, 29.370], ["M9", 331.498, 30.970], ["M9", 331.498, 32.570], ["M9", 331.498, 34.170], ["M9", 331.498, 35.770], ["M9", 331.498, 37.370], ["M9", 331.498, 38.970], ["M9", 331.498, 40.570], ["M9", 331.498, 42.170], ["M9", 331.498, 43.770], ["M9", 325.248, 29.370], ["M9", 325.248, 30.970], ["M9", 325.248, 32.570], ["M9", 325.248, 34.170], ["M9", 325.248, 35.770], ["M9", 325.248, 37.370], ["M9", 325.248, 38.970], ["M9", 325.248, 40.570], ["M9", 325.248, 42.170], ["M9", 325.248, 43.770], ["M9", 331.498, 129.370], ["M9", 331.498, 130.970], ["M9", 331.498, 132.570], ["M9", 331.498, 134.170], ["M9", 331.498, 135.770], ["M9", 331.498, 137.370], ["M9", 331.498, 138.970], ["M9", 331.498, 140.570], ["M9", 331.498, 142.170], ["M9", 331.498, 143.770], ["M9", 325.248, 129.370], ["M9", 325.248, 130.970], ["M9", 325.248, 132.570], ["M9", 325.248, 134.170], ["M9", 325.248, 135.770], ["M9", 325.248, 137.370], ["M9", 325.248, 138.970], ["M9", 325.248, 140.570], ["M9", 325.248, 142.170], ["M9", 325.248, 143.770], ["M9", 331.498, 229.370], ["M9", 331.498, 230.970], ["M9", 331.498, 232.570], ["M9", 331.498, 234.170], ["M9", 331.498, 235.770], ["M9", 331.498, 237.370], ["M9", 331.498, 238.970], ["M9", 331.498, 240.570], ["M9", 331.498, 242.170], ["M9", 331.498, 243.770], ["M9", 325.248, 229.370], ["M9", 325.248, 230.970], ["M9", 325.248, 232.570], ["M9", 325.248, 234.170], ["M9", 325.248, 235.770], ["M9", 325.248, 237.370], ["M9", 325.248, 238.970], ["M9", 325.248, 240.570], ["M9", 325.248, 242.170], ["M9", 325.248, 243.770], ["M9", 331.498, 329.370], ["M9", 331.498, 330.970], ["M9", 331.498, 332.570], ["M9", 331.498, 334.170], ["M9", 331.498, 335.770], ["M9", 331.498, 337.370], ["M9", 331.498, 338.970], ["M9", 331.498, 340.570], ["M9", 331.498, 342.170], ["M9", 331.498, 343.770], ["M9", 325.248, 329.370], ["M9", 325.248, 330.970], ["M9", 325.248, 332.570], ["M9", 325.248, 334.170], ["M9", 325.248, 335.770], ["M9", 325.248, 337.370], ["M9", 325.248, 338.970], ["M9", 325.248, 340.570], ["M9", 325.248, 342.170], ["M9", 325.248, 343.770], ["M9", 381.498, 79.370], ["M9", 381.498, 80.970], ["M9", 381.498, 82.570], ["M9", 381.498, 84.170], ["M9", 381.498, 85.770], ["M9", 381.498, 87.370], ["M9", 381.498, 88.970], ["M9", 381.498, 90.570], ["M9", 381.498, 92.170], ["M9", 381.498, 93.770], ["M9", 375.248, 79.370], ["M9", 375.248, 80.970], ["M9", 375.248, 82.570], ["M9", 375.248, 84.170], ["M9", 375.248, 85.770], ["M9", 375.248, 87.370], ["M9", 375.248, 88.970], ["M9", 375.248, 90.570], ["M9", 375.248, 92.170], ["M9", 375.248, 93.770], ["M9", 381.498, 179.370], ["M9", 381.498, 180.970], ["M9", 381.498, 182.570], ["M9", 381.498, 184.170], ["M9", 381.498, 185.770], ["M9", 381.498, 187.370], ["M9", 381.498, 188.970], ["M9", 381.498, 190.570], ["M9", 381.498, 192.170], ["M9", 381.498, 193.770], ["M9", 375.248, 179.370], ["M9", 375.248, 180.970], ["M9", 375.248, 182.570], ["M9", 375.248, 184.170], ["M9", 375.248, 185.770], ["M9", 375.248, 187.370], ["M9", 375.248, 188.970], ["M9", 375.248, 190.570], ["M9", 375.248, 192.170], ["M9", 375.248, 193.770], ["M9", 381.498, 279.370], ["M9", 381.498, 280.970], ["M9", 381.498, 282.570], ["M9", 381.498, 284.170], ["M9", 381.498, 285.770], ["M9", 381.498, 287.370], ["M9", 381.498, 288.970], ["M9", 381.498, 290.570], ["M9", 381.498, 292.170], ["M9", 381.498, 293.770], ["M9", 375.248, 279.370], ["M9", 375.248, 280.970], ["M9", 375.248, 282.570], ["M9", 375.248, 284.170], ["M9", 375.248, 285.770], ["M9", 375.248, 287.370], ["M9", 375.248, 288.970], ["M9", 375.248, 290.570], ["M9", 375.248, 292.170], ["M9", 375.248, 293.770], ["M9", 431.498, 29.370], ["M9", 431.498, 30.970], ["M9", 431.498, 32.570], ["M9", 431.498, 34.170], ["M9", 431.498, 35.770], ["M9", 431.498, 37.370], ["M9", 431.498, 38.970], ["M9", 431.498, 40.570], ["M9", 431.498, 42.170], ["M9", 431.498, 43.770], ["M9", 425.248, 29.370], ["M9", 425.248, 30.970], ["M9", 425.248, 32.570], ["M9", 425.248, 34.170], ["M9", 425.248, 35.770], ["M9", 425.248, 37.370], ["M9", 425.248, 38.970], ["M9", 425.248, 40.570], ["M9", 425.248, 42.170], ["M9", 425.248, 43.770], ["M9", 431.498, 129.370], ["M9", 431.498, 130.970], ["M9", 431.498, 132.570], ["M9", 431.498, 134.170], ["M9", 431.498, 135.770], ["M9", 431.498, 137.370], ["M9", 431.498, 138.970], ["M9", 431.498, 140.570], ["M9", 431.498, 142.170], ["M9", 431.498, 143.770], ["M9", 425.248, 129.370], ["M9", 425.248, 130.970], ["M9", 425.248, 132.570], ["M9", 425.248, 134.170], ["M9", 425.248, 135.770], ["M9", 425.248, 137.370], ["M9", 425.248, 138.970], ["M9", 425.248, 140.570], ["M9", 425.248, 142.170], ["M9", 425.248, 143.770], ["M9", 431.498, 229.370], ["M9", 431.498, 230.970], ["M9", 431.498, 232.570], ["M9", 431.498, 234.170], ["M9", 431.498, 235.770], ["M9", 431.498, 237.370], ["M9", 431.498, 238.970], ["M9", 431.498, 240.570], ["M9", 431.498, 242.170], ["M9", 431.498, 243.770], ["M9", 425.248, 229.370], ["M9", 425.248, 230.970], ["M9", 425.248, 232.570], ["M9", 425.248, 234.170], ["M9", 425.248, 235.770], ["M9", 425.248, 237.370], ["M9", 425.248, 238.970], ["M9", 425.248, 240.570], ["M9", 425.248, 242.170], ["M9", 425.248, 243.770], ["M9", 431.498, 329.370], ["M9", 431.498, 330.970], ["M9", 431.498, 332.570], ["M9", 431.498, 334.170], ["M9", 431.498, 335.770], ["M9", 431.498, 337.370], ["M9", 431.498, 338.970], ["M9", 431.498, 340.570], ["M9", 431.498, 342.170], ["M9", 431.498, 343.770], ["M9", 425.248, 329.370], ["M9", 425.248, 330.970], ["M9", 425.248, 332.570], ["M9", 425.248, 334.170], ["M9", 425.248, 335.770], ["M9", 425.248, 337.370], ["M9", 425.248, 338.970], ["M9", 425.248, 340.570], ["M9", 425.248, 342.170], ["M9", 425.248, 343.770], ["M9", 481.498, 79.370], ["M9", 481.498, 80.970], ["M9", 481.498, 82.570], ["M9", 481.498, 84.170], ["M9", 481.498, 85.770], ["M9", 481.498, 87.370], ["M9", 481.498, 88.970], ["M9", 481.498, 90.570], ["M9", 481.498, 92.170], ["M9", 481.498, 93.770], ["M9", 475.248, 79.370], ["M9", 475.248, 80.970], ["M9", 475.248, 82.570], ["M9", 475.248, 84.170], ["M9", 475.248, 85.770], ["M9", 475.248, 87.370], ["M9", 475.248, 88.970], ["M9", 475.248, 90.570], ["M9", 475.248, 92.170], ["M9", 475.248, 93.770], ["M9", 481.498, 179.370], ["M9", 481.498, 180.970], ["M9", 481.498, 182.570], ["M9", 481.498, 184.170], ["M9", 481.498, 185.770], ["M9", 481.498, 187.370], ["M9", 481.498, 188.970], ["M9", 481.498, 190.570], ["M9", 481.498, 192.170], ["M9", 481.498, 193.770], ["M9", 475.248, 179.370], ["M9", 475.248, 180.970], ["M9", 475.248, 182.570], ["M9", 475.248, 184.170], ["M9", 475.248, 185.770], ["M9", 475.248, 187.370], ["M9", 475.248, 188.970], ["M9", 475.248, 190.570], ["M9", 475.248, 192.170], ["M9", 475.248, 193.770], ["M9", 481.498, 279.370], ["M9", 481.498, 280.970], ["M9", 481.498, 282.570], ["M9", 481.498, 284.170], ["M9", 481.498, 285.770], ["M9", 481.498, 287.370], ["M9", 481.498, 288.970], ["M9", 481.498, 290.570], ["M9", 481.498, 292.170], ["M9", 481.498, 293.770], ["M9", 475.248, 279.370], ["M9", 475.248, 280.970], ["M9", 475.248, 282.570], ["M9", 475.248, 284.170], ["M9", 475.248, 285.770], ["M9", 475.248, 287.370], ["M9", 475.248, 288.970], ["M9", 475.248, 290.570], ["M9", 475.248, 292.170], ["M9", 475.248, 293.770], ["M9", 531.498, 29.370], ["M9", 531.498, 30.970], ["M9", 531.498, 32.570], ["M9", 531.498, 34.170], ["M9", 531.498, 35.770], ["M9", 531.498, 37.370], ["M9", 531.498, 38.970], ["M9", 531.498, 40.570], ["M9", 531.498, 42.170], ["M9", 531.498, 43.770], ["M9", 525.248, 29.370], ["M9", 525.248, 30.970], ["M9", 525.248, 32.570], ["M9", 525.248, 34.170], ["M9", 525.248, 35.770], ["M9", 525.248, 37.370], ["M9", 525.248, 38.970], ["M9", 525.248, 40.570], ["M9", 525.248, 42.170], ["M9", 525.248, 43.770], ["M9", 531.498, 129.370], ["M9", 531.498, 130.970], ["M9", 531.498, 132.570], ["M9", 531.498, 134.170], ["M9", 531.498, 135.770], ["M9", 531.498, 137.370], ["M9", 531.498, 138.970], ["M9", 531.498, 140.570], ["M9", 531.498, 142.170], ["M9", 531.498, 143.770], ["M9", 525.248, 129.370], ["M9", 525.248, 130.970], ["M9", 525.248, 132.570], ["M9", 525.248, 134.170], ["M9", 525.248, 135.770], ["M9", 525.248, 137.370], ["M9", 525.248, 138.970], ["M9", 525.248, 140.570], ["M9", 525.248, 142.170], ["M9", 525.248, 143.770], ["M9", 531.498, 229.370], ["M9", 531.498, 230.970], ["M9", 531.498, 232.570], ["M9", 531.498, 234.170], ["M9", 531.498, 235.770], ["M9", 531.498, 237.370], ["M9", 531.498, 238.970], ["M9", 531.498, 240.570], ["M9", 531.498, 242.170], ["M9", 531.498, 243.770], ["M9", 525.248, 229.370], ["M9", 525.248, 230.970], ["M9", 525.248, 232.570], ["M9", 525.248, 234.170], ["M9", 525.248, 235.770], ["M9", 525.248, 237.370], ["M9", 525.248, 238.970], ["M9", 525.248, 240.570], ["M9", 525.248, 242.170], ["M9", 525.248, 243.770], ["M9", 531.498, 329.370], ["M9", 531.498, 330.970], ["M9", 531.498, 332.570], ["M9", 531.498, 334.170], ["M9", 531.498, 335.770], ["M9", 531.498, 337.370], ["M9", 531.498, 338.970], ["M9", 531.498, 340.570], ["M9", 531.498, 342.170], ["M9", 531.498, 343.770], ["M9", 525.248, 329.370], ["M9", 525.248, 330.970], ["M9", 525.248, 332.570], ["M9", 525.248, 334.170], ["M9", 525.248, 335.770], ["M9", 525.248, 337.370], ["M9", 525.248, 338.970], ["M9", 525.248, 340.570], ["M9", 525.248, 342.170], ["M9", 525.248, 343.770]]
sources.VSS = [["M9", 34.623, 79.370], ["M9", 34.623, 80.970], ["M9", 34.623, 82.570], ["M9", 34.623, 84.170], ["M9", 34.623, 85.770], ["M9", 34.623, 87.370], ["M9", 34.623, 88.970], ["M9", 34.623, 90.570], ["M9", 34.623, 92.170], ["M9", 34.623, 93.770], ["M9", 28.373, 79.370], ["M9", 28.373, 80.970], ["M9", 28.373, 82.570], ["M9", 28.373, 84.170], ["M9", 28.373, 85.770], ["M9", 28.373, 87.370], ["M9", 28.373, 88.970], ["M9", 28.373, 90.570], ["M9", 28.373, 92.170], ["M9", 28.373, 93.770], ["M9", 34.623, 179.370], ["M9", 34.623, 180.970], ["M9", 34.623, 182.570], ["M9", 34.623, 184.170], ["M9", 34.623, 185.770], ["M9", 34.623, 187.370], ["M9", 34.623, 188.970], ["M9", 34.623, 190.570], ["M9", 34.623, 192.170], ["M9", 34.623, 193.770], ["M9", 28.373, 179.370], ["M9", 28.373, 180.970], ["M9", 28.373, 182.570], ["M9", 28.373, 184.170], ["M9", 28.373, 185.770], ["M9", 28.373, 187.370], ["M9", 28.373, 188.970], ["M9", 28.373, 190.570], ["M9", 28.373, 192.170], ["M9", 28.373, 193.770], ["M9", 34.623, 279.370], ["M9", 34.623, 280.970], ["M9", 34.623, 282.570], ["M9", 34.623, 284.170], ["M9", 34.623, 285.770], ["M9", 34.623, 287.370], ["M9", 34.623, 288.970], ["M9", 34.623, 290.570], ["M9", 34.623, 292.170], ["M9", 34.623, 293.770], ["M9", 28.373, 279.370], ["M9", 28.373, 280.970], ["M9", 28.373, 282.570], ["M9", 28.373, 284.170], ["M9", 28.373, 285.770], ["M9", 28.373, 287.370], ["M9", 28.373, 288.970], ["M9", 28.373, 290.570], ["M9", 28.373, 292.170], ["M9", 28.373, 293.770], ["M9", 84.623, 29.370], ["M9", 84.623, 30.970], ["M9", 84.623, 32.570], ["M9", 84.623, 34.170], ["M9", 84.623, 35.770], ["M9", 84.623, 37.370], ["M9", 84.623, 38.970], ["M9", 84.623, 40.570], ["M9", 84.623, 42.170], ["M9", 84.623, 43.770], ["M9", 78.373, 29.370], ["M9", 78.373, 30.970], ["M9", 78.373, 32.570], ["M9", 78.373, 34.170], ["M9", 78.373, 35.770], ["M9", 78.373, 37.370], ["M9", 78.373, 38.970], ["M9", 78.373, 40.570], ["M9", 78.373, 42.170], ["M9", 78.373, 43.770], ["M9", 84.623, 129.370], ["M9", 84.623, 130.970], ["M9", 84.623, 132.570], ["M9", 84.623, 134.170], ["M9", 84.623, 135.770], ["M9", 84.623, 137.370], ["M9", 84.623, 138.970], ["M9", 84.623, 140.570], ["M9", 84.623, 142.170], ["M9", 84.623, 143.770], ["M9", 78.373, 129.370], ["M9", 78.373, 130.970], ["M9", 78.373, 132.570], ["M9", 78.373, 134.170], ["M9", 78.373, 135.770], ["M9", 78.373, 137.370], ["M9", 78.373, 138.970], ["M9", 78.373, 140.570], ["M9", 78.373, 142.170], ["M9", 78.373, 143.770], ["M9", 84.623, 229.370], ["M9", 84.623, 230.970], ["M9", 84.623, 232.570], ["M9", 84.623, 234.170], ["M9", 84.623, 235.770], ["M9", 84.623, 237.370], ["M9", 84.623, 238.970], ["M9", 84.623, 240.570], ["M9", 84.623, 242.170], ["M9", 84.623, 243.770], ["M9", 78.373, 229.370], ["M9", 78.373, 230.970], ["M9", 78.373, 232.570], ["M9", 78.373, 234.170], ["M9", 78.373, 235.770], ["M9", 78.373, 237.370], ["M9", 78.373, 238.970], ["M9", 78.373, 240.570], ["M9", 78.373, 242.170], ["M9", 78.373, 243.770], ["M9", 84.623, 329.370], ["M9", 84.623, 330.970], ["M9", 84.623, 332.570], ["M9", 84.623, 334.170], ["M9", 84.623, 335.770], ["M9", 84.623, 337.370], ["M9", 84.623, 338.970], ["M9", 84.623, 340.570], ["M9", 84.623, 342.170], ["M9", 84.623, 343.770], ["M9", 78.373, 329.370], ["M9", 78.373, 330.970], ["M9", 78.373, 332.570], ["M9", 78.373, 334.170], ["M9", 78.373, 335.770], ["M9", 78.373, 337.370], ["M9", 78.373, 338.970], ["M9", 78.373, 340.570], ["M9", 78.373, 342.170], ["M9", 78.373, 343.770], ["M9", 134.623, 79.370], ["M9", 134.623, 80.970], ["M9", 134.623, 82.570], ["M9", 134.623, 84.170], ["M9", 134.623, 85.770], ["M9", 134.623, 87.370], ["M9", 134.623, 88.970], ["M9", 134.623, 90.570], ["M9", 134.623, 92.170], ["M9", 134.623, 93.770], ["M9", 128.373, 79.370], ["M9", 128.373, 80.970], ["M9", 128.373, 82.570], ["M9", 128.373, 84.170], ["M9", 128.373, 85.770], ["M9", 128.373, 87.370], ["M9", 128.373, 88.970], ["M9", 128.373, 90.570], ["M9", 128.373, 92.170], ["M9", 128.373, 93.770], ["M9", 134.623, 179.370], ["M9", 134.623, 180.970], ["M9", 134.623, 182.570], ["M9", 134.623, 184.170], ["M9", 134.623, 185.770], ["M9", 134.623, 187.370], ["M9", 134.623, 188.970], ["M9", 134.623, 190.570], ["M9", 134.623, 192.170], ["M9", 134.623, 193.770], ["M9", 128.373, 179.370], ["M9", 128.373, 180.970], ["M9", 128.373, 182.570], ["M9", 128.373, 184.170], ["M9", 128.373, 185.770], ["M9", 128.373, 187.370], ["M9", 128.373, 188.970], ["M9", 128.373, 190.570], ["M9", 128.373, 192.170], ["M9", 128.373, 193.770], ["M9", 134.623, 279.370], ["M9", 134.623, 280.970], ["M9", 134.623, 282.570], ["M9", 134.623, 284.170], ["M9", 134.623, 285.770], ["M9", 134.623, 287.370], ["M9", 134.623, 288.970], ["M9", 134.623, 290.570], ["M9", 134.623, 292.170], ["M9", 134.623, 293.770], ["M9", 128.373, 279.370], ["M9", 128.373, 280.970], ["M9", 128.373, 282.570], ["M9", 128.373, 284.170], ["M9", 128.373, 285.770], ["M9", 128.373, 287.370], ["M9", 128.373, 288.970], ["M9", 128.373, 290.570], ["M9", 128.373, 292.170], ["M9", 128.373, 293.770], ["M9", 184.623, 29.370], ["M9", 184.623, 30.970], ["M9", 184.623, 32.570], ["M9", 184.623, 34.170], ["M9", 184.623, 35.770], ["M9", 184.623, 37.370], ["M9", 184.623, 38.970], ["M9", 184.623, 40.570], ["M9", 184.623, 42.170], ["M9", 184.623, 43.770], ["M9", 178.373, 29.370], ["M9", 178.373, 30.970], ["M9", 178.373, 32.570], ["M9", 178.373, 34.170], ["M9", 178.373, 35.770], ["M9", 178.373, 37.370], ["M9", 178.373, 38.970], ["M9", 178.373, 40.570], ["M9", 178.373, 42.170], ["M9", 178.373, 43.770], ["M9", 184.623, 129.370], ["M9", 184.623, 130.970], ["M9", 184.623, 132.570], ["M9", 184.623, 134.170], ["M9", 184.623, 135.770], ["M9", 184.623, 137.370], ["M9", 184.623, 138.970], ["M9", 184.623, 140.570], ["M9", 184.623, 142.170], ["M9", 184.623, 143.770], ["M9", 178.373, 129.370], ["M9", 178.373, 130.970], ["M9", 178.373, 132.570], ["M9", 178.373, 134.170], ["M9", 178.373, 135.770], ["M9", 178.373, 137.370], ["M9", 178.373, 138.970], ["M9", 178.373, 140.570], ["M9", 178.373, 142.170], ["M9", 178.373, 143.770], ["M9", 184.623, 229.370], ["M9", 184.623, 230.970], ["M9", 184.623, 232.570], ["M9", 184.623, 234.170], ["M9", 184.623, 235.770], ["M9", 184.623, 237.370], ["M9", 184.623, 238.970], ["M9", 184.623, 240.570], ["M9", 184.623, 242.170], ["M9", 184.623, 243.770], ["M9", 178.373, 229.370], ["M9", 178.373, 230.970], ["M9", 178.373, 232.570], ["M9", 178.373, 234.170], ["M9", 178.373, 235.770], ["M9", 178.373, 237.370], ["M9", 178.373, 238.970], ["M9", 178.373, 240.570], ["M9", 178.373, 242.170], ["M9", 178.373, 243.770], ["M9", 184.623, 329.370], ["M9", 184.623, 330.970], ["M9", 184.623, 332.570], ["M9", 184.623, 334.170], ["M9", 184.623, 335.770], ["M9", 184.623, 337.370], ["M9", 184.623, 338.970], ["M9", 184.623, 340.570], ["M9", 184.623, 342.170], ["M9", 184.623, 343.770], ["M9", 178.373, 329.370], ["M9", 178.373, 330.970], ["M9", 178.373, 332.570], ["M9", 178.373, 334.170], ["M9", 178.373, 335.770], ["M9", 178.373, 337.370], ["M9", 178.373, 338.970], ["M9", 178.373, 340.570], ["M9", 178.373, 342.170], ["M9", 178.373, 343.770], ["M9", 234.623, 79.370], ["M9", 234.623, 80.970], ["M9", 234.623, 82.570], ["M9", 234.623, 84.170], ["M9", 234.623, 85.770], ["M9", 234.623, 87.370], ["M9", 234.623, 88.970], ["M9", 234.623, 90.570], ["M9", 234.623, 92.170], ["M9", 234.623, 93.770], ["M9", 228.373, 79.370], ["M9", 228.373, 80.970], ["M9", 228.373, 82.570], ["M9", 228.373, 84.170], ["M9", 228.373, 85.770], ["M9", 228.373, 87.370], ["M9", 228.373, 88.970], ["M9", 228.373, 90.570], ["M9", 228.373, 92.170], ["M9", 228.373, 93.770], ["M9", 234.623, 179.370], ["M9", 234.623, 180.970], ["M9", 234.623, 182.570], ["M9", 234.623, 184.170], ["M9", 234.623, 185.770], ["M9", 234.623, 187.370], ["M9", 234.623, 188.970], ["M9", 234.623, 190.570], ["M9", 234.623, 192.170], ["M9", 234.623, 193.770], ["M9", 228.373, 179.370], ["M9", 228.373, 180.970], ["M9", 228.373, 182.570], ["M9", 228.373, 184.170], ["M9", 228.373, 185.770], ["M9", 228.373, 187.370], ["M9", 228.373, 188.970], ["M9", 228.373, 190.570], ["M9", 228.373, 192.170], ["M9", 228.373, 193.770], ["M9", 234.623, 279.370], ["M9", 234.623, 280.970], ["M9", 234.623, 282.570], ["M9", 234.623, 284.170], ["M9", 234.623, 285.770], ["M9", 234.623, 287.370], ["M9", 234.623, 288.970], ["M9", 234.623, 290.570], ["M9", 234.623, 292.170], ["M9", 234.623, 293.770], ["M9", 228.373, 279.370], ["M9", 228.373, 280.970], ["M9", 228.373, 282.570], ["M9", 228.373, 284.170], ["M9", 228.373, 285.770], ["M9", 228.373, 287.370], ["M9", 228.373, 288.970], ["M9", 228.373, 290.570], ["M9", 228.373, 292.170], ["M9", 228.373, 293.770], ["M9", 284.623, 29.370], ["M9", 284.623, 30.970], ["M9", 284.623, 32.570], ["M9", 284.623, 34.170], ["M9", 284.623, 35.770], ["M9", 284.623, 37.370], ["M9", 284.623, 38.970], ["M9", 284.623, 40.570], ["M9", 284.623, 42.170], ["M9", 284.623, 43.770], ["M9", 278.373, 29.370], ["M9", 278.373, 30.970], ["M9", 278.373, 32.570], ["M9", 278.373, 34.170], ["M9", 278.373, 35.770], ["M9", 278.373, 37.370], ["M9", 278.373, 38.970], ["M9", 278.373, 40.570], ["M9", 278.373, 42.170], ["M9", 278.373, 43.770], ["M9", 284.623, 129.370], ["M9", 284.623, 130.970], ["M9", 284.623, 132.570], ["M9", 284.623, 134.170], ["M9", 284.623, 135.770], ["M9", 284.623, 137.370], ["M9", 284.623, 138.970], ["M9", 284.623, 140.570], ["M9", 284.623, 142.170], ["M9", 284.623, 143.770], ["M9", 278.373, 129.370], ["M9", 278.373, 130.970], ["M9", 278.373, 132.570], ["M9", 278.373, 134.170], ["M9", 278.373, 135.770], ["M9", 278.373, 137.370], ["M9", 278.373, 138.970], ["M9", 278.373, 140.570], ["M9", 278.373, 142.170], ["M9", 278.373, 143.770], ["M9", 284.623, 229.370], ["M9", 284.623, 230.970], ["M9", 284.623, 232.570], ["M9", 284.623, 234.170], ["M9", 284.623, 235.770], ["M9", 284.623, 237.370], ["M9", 284.623, 238.970], ["M9", 284.623, 240.570], ["M9", 284.623, 242.170], ["M9", 284.623, 243.770], ["M9", 278.373, 229.370], ["M9", 278.373, 230.970], ["M9", 278.373, 232.570], ["M9", 278.373, 234.170], ["M9", 278.373, 235.770], ["M9", 278.373, 237.370], ["M9", 278.373, 238.970], ["M9", 278.373, 240.570], ["M9", 278.373, 242.170], ["M9", 278.373, 243.770], ["M9", 284.623, 329.370], ["M9", 284.623, 330.970], ["M9", 284.623, 332.570], ["M9", 284.623, 334.170], ["M9", 284.623, 335.770], ["M9", 284.623, 337.370], ["M9", 284.623, 338.970], ["M9", 284.623, 340.570], ["M9", 284.623, 342.170], ["M9", 284.623, 343.770], ["M9", 278.373, 329.370], ["M9", 278.373, 330.970], ["M9", 278.373, 332.570], ["M9", 278.373, 334.170], ["M9", 278.373, 335.770], ["M9", 278.373, 337.370], ["M9", 278.373, 338.970], ["M9", 278.373, 340.570], ["M9", 278.373, 342.170], ["M9", 278.373, 343.770], ["M9", 334.623, 79.370], ["M9", 334.623, 80.970], ["M9", 334.623, 82.570], ["M9", 334.623, 84.170], ["M9", 334.623, 85.770], ["M9", 334.623, 87.370], ["M9", 334.623, 88.970], ["M9", 334.623, 90.570], ["M9", 334.623, 92.170], ["M9", 334.623, 93.770], ["M9", 328.373, 79.370], ["M9", 328.373, 80.970], ["M9", 328.373, 82.570], ["M9", 328.373, 84.170], ["M9", 328.373, 85.770], ["M9", 328.373, 87.370], ["M9", 328.373, 88.970], ["M9", 328.373, 90.570], ["M9", 328.373, 92.170], ["M9", 328.373, 93.770], ["M9", 334.623, 179.370], ["M9", 334.623, 180.970], ["M9", 334.623, 182.570], ["M9", 334.623, 184.170], ["M9", 334.623, 185.770], ["M9", 334.623, 187.370], ["M9", 334.623, 188.970], ["M9", 334.623, 190.570], ["M9", 334.623, 192.170], ["M9", 334.623, 193.770], ["M9", 328.373, 179.370], ["M9", 328.373, 180.970], ["M9", 328.373, 182.570], ["M9", 328.373, 184.170], ["M9", 328.373, 185.770], ["M9", 328.373, 187.370], ["M9", 328.373, 188.970], ["M9", 328.373, 190.570], ["M9", 328.373, 192.170], ["M9", 328.373, 193.770], ["M9", 334.623, 279.370], ["M9", 334.623, 280.970], ["M9", 334.623, 282.570], ["M9", 334.623, 284.170], ["M9", 334.623, 285.770], ["M9", 334.623, 287.370], ["M9", 334.623, 288.970], ["M9", 334.623, 290.570], ["M9", 334.623, 292.170], ["M9", 334.623, 293.770], ["M9", 328.373, 279.370], ["M9", 328.373, 280.970], ["M9", 328.373, 282.570], ["M9", 328.373, 284.170], ["M9", 328.373, 285.770], ["M9", 328.373, 287.370], ["M9", 328.373, 288.970], ["M9", 328.373, 290.570], ["M9", 328.373, 292.170], ["M9", 328.373, 293.770], ["M9", 384.623, 29.370], ["M9", 384.623, 30.970], ["M9", 384.623, 32.570], ["M9", 384.623, 34.170], ["M9", 384.623, 35.770], ["M9", 384.623, 37.370], ["M9", 384.623, 38.970], ["M9", 384.623, 40.570], ["M9", 384.623, 42.170], ["M9", 384.623, 43.770], ["M9", 378.373, 29.370], ["M9", 378.373, 30.970], ["M9", 378.373, 32.570], ["M9", 378.373, 34.170], ["M9", 378.373, 35.770], ["M9", 378.373, 37.370], ["M9", 378.373, 38.970], ["M9", 378.373, 40.570], ["M9", 378.373, 42.170], ["M9", 378.373, 43.770], ["M9", 384.623, 129.370], ["M9", 384.623, 130.970], ["M9", 384.623, 132.570], ["M9", 384.623, 134.170], ["M9", 384.623, 135.770], ["M9", 384.623, 137.370], ["M9", 384.623, 138.970], ["M9", 384.623, 140.570], ["M9", 384.623, 142.170], ["M9", 384.623, 143.770], ["M9", 378.373, 129.370], ["M9", 378.373, 130.970], ["M9", 378.373, 132.570], ["M9", 378.373, 134.170], ["M9", 378.373, 135.770], ["M9", 378.373, 137.370], ["M9", 378.373, 138.970], ["M9", 378.373, 140.570], ["M9", 378.373, 142.170], ["M9", 378.373, 143.770], ["M9", 384.623, 229.370], ["M9", 384.623, 230.970], ["M9", 384.623, 232.570], ["M9", 384.623, 234.170], ["M9", 384.623, 235.770], ["M9", 384.623, 237.370], ["M9", 384.623, 238.970], ["M9", 384.623, 240.570], ["M9", 384.623, 242.170], ["M9", 384.623, 243.770], ["M9", 378.373, 229.370], ["M9", 378.373, 230.970], ["M9", 378.373, 232.570], ["M9", 378.373, 234.170], ["M9", 378.373, 235.770], ["M9", 378.373, 237.370], ["M9", 378.373, 238.970], ["M9", 378.373, 240.570], ["M9", 378.373, 242.170], ["M9", 378.373, 243.770], ["M9", 384.623, 329.370], ["M9", 384.623, 330.970], ["M9", 384.623, 332.570], ["M9", 384.623, 334.170], ["M9", 384.623, 335.770], ["M9", 384.623, 337.370], ["M9", 384.623, 338.970], ["M9", 384.623, 340.570], ["M9", 384.623, 342.170], ["M9", 384.623, 343.770], ["M9", 378.373, 329.370], ["M9", 378.373, 330.970], ["M9", 378.373, 332.570], ["M9", 378.373, 334.170], ["M9", 378.373, 335.770], ["M9", 378.373, 337.370], ["M9", 378.373, 338.970], ["M9", 378.373, 340.570], ["M9", 378.373, 342.170], ["M9", 378.373, 343.770], ["M9", 434.623, 79.370], ["M9", 434.623, 80.970], ["M9", 434.623, 82.570], ["M9", 434.623, 84.170], ["M9", 434.623, 85.770], ["M9", 434.623, 87.370], ["M9", 434.623, 88.970], ["M9", 434.623, 90.570], ["M9", 434.623, 92.170], ["M9", 434.623, 93.770], ["M9", 428.373, 79.370], ["M9", 428.373, 80.970], ["M9", 428.373, 82.570], ["M9", 428.373, 84.170], ["M9", 428.373, 85.770], ["M9", 428.373, 87.370], ["M9", 428.373, 88.970], ["M9", 428.373, 90.570], ["M9", 428.373, 92.170], ["M9", 428.373, 93.770], ["M9", 434.623, 179.370], ["M9", 434.623, 180.970], ["M9", 434.623, 182.570], ["M9", 434.623, 184.170], ["M9", 434.623, 185.770], ["M9", 434.623, 187.370], ["M9", 434.623, 188.970], ["M9", 434.623, 190.570], ["M9", 434.623, 192.170], ["M9", 434.623, 193.770], ["M9", 428.373, 179.370], ["M9", 428.373, 180.970], ["M9", 428.373, 182.570], ["M9", 428.373, 184.170], ["M9", 428.373, 185.770], ["M9", 428.373, 187.370], ["M9", 428.373, 188.970], ["M9", 428.373, 190.570], ["M9", 428.373, 192.170], ["M9", 428.373, 193.770], ["M9", 434.623, 279.370], ["M9", 434.623, 280.970], ["M9", 434.623, 282.570], ["M9", 434.623, 284.170], ["M9", 434.623, 285.770], ["M9", 434.623, 287.370], ["M9", 434.623, 288.970], ["M9", 434.623, 290.570], ["M9", 434.623, 292.170], ["M9", 434.623, 293.770], ["M9", 428.373, 279.370], ["M9", 428.373, 280.970], ["M9", 428.373, 282.570], ["M9", 428.373, 284.170], ["M9", 428.373, 285.770], ["M9", 428.373, 287.370], ["M9", 428.373, 288.970], ["M9", 428.373, 290.570], ["M9", 428.373, 292.170], ["M9", 428.373, 293.770], ["M9", 484.623, 29.370], ["M9", 484.623, 30.970], ["M9", 484.623, 32.570], ["M9", 484.623, 34.170], ["M9", 484.623, 35.770], ["M9", 484.623, 37.370], ["M9", 484.623, 38.970], ["M9", 484.623, 40.570], ["M9", 484.623, 42.170], ["M9", 484.623, 43.770], ["M9", 478.373, 29.370], ["M9", 478.373, 30.970], ["M9", 478.373, 32.570], ["M9", 478.373, 34.170], ["M9", 478.373, 35.770], ["M9", 478.373, 37.370], ["M9", 478.373, 38.970], ["M9", 478.373, 40.570], ["M9", 478.373, 42.170], ["M9", 478.373, 43.770], ["M9", 484.623, 129.370], ["M9", 484.623, 130.970], ["M9", 484.623, 132.570], ["M9", 484.623, 134.170], ["M9", 484.623, 135.770], ["M9", 484.623, 137.370], ["M9", 484.623, 138.970], ["M9", 484.623, 140.570], ["M9", 484.623, 142.170], ["M9", 484.623, 143.770], ["M9", 478.373, 129.370], ["M9", 478.373, 130.970], ["M9", 478.373, 132.570], ["M9", 478.373, 134.170], ["M9", 478.373, 135.770], ["M9", 478.373, 137.370], ["M9", 478.373, 138.970], ["M9", 478.373, 140.570], ["M9", 478.373, 142.170], ["M9", 478.373, 143.770], ["M9", 484.623, 229.370], ["M9", 484.623, 230.970], ["M9", 484.623, 232.570], ["M9", 484.623, 234.170], ["M9", 484.623, 235.770], ["M9", 484.623, 237.370], ["M9", 484.623, 238.970], ["M9", 484.623, 240.570], ["M9", 484.623, 242.170], ["M9", 484.623, 243.770], ["M9", 478.373, 229.370], ["M9", 478.373, 230.970], ["M9", 478.373, 232.570], ["M9", 478.373, 234.170], ["M9", 478.373, 235.770], ["M9", 478.373, 237.370], ["M9", 478.373, 238.970], ["M9", 478.373, 240.570], ["M9", 478.373, 242.170], ["M9", 478.373, 243.770], ["M9", 484.623, 329.370], ["M9", 484.623, 330.970], ["M9", 484.623, 332.570], ["M9", 484.623, 334.170], ["M9", 484.623, 335.770], ["M9", 484.623, 337.370], ["M9", 484.623, 338.970], ["M9", 484.623, 340.570], ["M9", 484.623, 342.170], ["M9", 484.623, 343.770], ["M9", 478.373, 329.370], ["M9", 478.373, 330.970], ["M9", 478.373, 332.570], ["M9", 478.373, 334.170], ["M9", 478.373, 335.770], ["M9", 478.373, 337.370], ["M9", 478.373, 338.970], ["M9", 478.373, 340.570], ["M9", 478.373, 342.170], ["M9", 478.373, 343.770], ["M9", 534.623, 79.370], ["M9", 534.623, 80.970], ["M9", 534.623, 82.570], ["M9", 534.623, 84.170], ["M9", 534.623, 85.770], ["M9", 534.623, 87.370], ["M9", 534.623, 88.970], ["M9", 534.623, 90.570], ["M9", 534.623, 92.170], ["M9", 534.623, 93.770], ["M9", 528.373, 79.370], ["M9", 528.373, 80.970], ["M9", 528.373, 82.570], ["M9", 528.373, 84.170], ["M9", 528.373, 85.770], ["M9", 528.373, 87.370], ["M9", 528.373, 88.970], ["M9", 528.373, 90.570], ["M9", 528.373, 92.170], ["M9", 528.373, 93.770], ["M9", 534.623, 179.370], ["M9", 534.623, 180.970], ["M9", 534.623, 182.570], ["M9", 534.623, 184.170], ["M9", 534.623, 185.770], ["M9", 534.623, 187.370], ["M9", 534.623, 188.970], ["M9", 534.623, 190.570], ["M9", 534.623, 192.170], ["M9", 534.623, 193.770], ["M9", 528.373, 179.370], ["M9", 528.373, 180.970], ["M9", 528.373, 182.570], ["M9", 528.373, 184.170], ["M9", 528.373, 185.770], ["M9", 528.373, 187.370], ["M9", 528.373, 188.970], ["M9", 528.373, 190.570], ["M9", 528.373, 192.170], ["M9", 528.373, 193.770], ["M9", 534.623, 279.370], ["M9", 534.623, 280.970], ["M9", 534.623, 282.570], ["M9", 534.623, 284.170], ["M9", 534.623, 285.770], ["M9", 534.623, 287.370], ["M9", 534.623, 288.970], ["M9", 534.623, 290.570], ["M9", 534.623, 292.170], ["M9", 534.623, 293.770], ["M9", 528.373, 279.370], ["M9", 528.373, 280.970], ["M9", 528.373, 282.570], ["M9", 528.373, 284.170], ["M9", 528.373, 285.770], ["M9", 528.373, 287.370], ["M9", 528.373, 288.970], ["M9", 528.373, 290.570], ["M9", 528.373, 292.170], ["M9", 528.373, 293.770]]
