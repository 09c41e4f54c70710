[power]
workload = "test=workload"
# [power] sources of msd_top: 48 VDD pads, 432 points; 40 VSS pads, 360 points
sources.VDD = [
    ["M9", 32.143, 19.000],
    ["M9", 32.143, 25.000],
    ["M9", 32.143, 31.000],
    ["M9", 25.000, 19.000],
    ["M9", 25.000, 25.000],
    ["M9", 25.000, 31.000],
    ["M9", 17.857, 19.000],
    ["M9", 17.857, 25.000],
    ["M9", 17.857, 31.000],
    ["M9", 32.143, 69.000],
    ["M9", 32.143, 75.000],
    ["M9", 32.143, 81.000],
    ["M9", 25.000, 69.000],
    ["M9", 25.000, 75.000],
    ["M9", 25.000, 81.000],
    ["M9", 17.857, 69.000],
    ["M9", 17.857, 75.000],
    ["M9", 17.857, 81.000],
    ["M9", 32.143, 119.000],
    ["M9", 32.143, 125.000],
    ["M9", 32.143, 131.000],
    ["M9", 25.000, 119.000],
    ["M9", 25.000, 125.000],
    ["M9", 25.000, 131.000],
    ["M9", 17.857, 119.000],
    ["M9", 17.857, 125.000],
    ["M9", 17.857, 131.000],
    ["M9", 32.143, 169.000],
    ["M9", 32.143, 175.000],
    ["M9", 32.143, 181.000],
    ["M9", 25.000, 169.000],
    ["M9", 25.000, 175.000],
    ["M9", 25.000, 181.000],
    ["M9", 17.857, 169.000],
    ["M9", 17.857, 175.000],
    ["M9", 17.857, 181.000],
    ["M9", 32.143, 219.000],
    ["M9", 32.143, 225.000],
    ["M9", 32.143, 231.000],
    ["M9", 25.000, 219.000],
    ["M9", 25.000, 225.000],
    ["M9", 25.000, 231.000],
    ["M9", 17.857, 219.000],
    ["M9", 17.857, 225.000],
    ["M9", 17.857, 231.000],
    ["M9", 32.143, 269.000],
    ["M9", 32.143, 275.000],
    ["M9", 32.143, 281.000],
    ["M9", 25.000, 269.000],
    ["M9", 25.000, 275.000],
    ["M9", 25.000, 281.000],
    ["M9", 17.857, 269.000],
    ["M9", 17.857, 275.000],
    ["M9", 17.857, 281.000],
    ["M9", 32.143, 319.000],
    ["M9", 32.143, 325.000],
    ["M9", 32.143, 331.000],
    ["M9", 25.000, 319.000],
    ["M9", 25.000, 325.000],
    ["M9", 25.000, 331.000],
    ["M9", 17.857, 319.000],
    ["M9", 17.857, 325.000],
    ["M9", 17.857, 331.000],
    ["M9", 82.144, 19.000],
    ["M9", 82.144, 25.000],
    ["M9", 82.144, 31.000],
    ["M9", 75.001, 19.000],
    ["M9", 75.001, 25.000],
    ["M9", 75.001, 31.000],
    ["M9", 67.858, 19.000],
    ["M9", 67.858, 25.000],
    ["M9", 67.858, 31.000],
    ["M9", 82.144, 69.000],
    ["M9", 82.144, 75.000],
    ["M9", 82.144, 81.000],
    ["M9", 75.001, 69.000],
    ["M9", 75.001, 75.000],
    ["M9", 75.001, 81.000],
    ["M9", 67.858, 69.000],
    ["M9", 67.858, 75.000],
    ["M9", 67.858, 81.000],
    ["M9", 82.144, 119.000],
    ["M9", 82.144, 125.000],
    ["M9", 82.144, 131.000],
    ["M9", 75.001, 119.000],
    ["M9", 75.001, 125.000],
    ["M9", 75.001, 131.000],
    ["M9", 67.858, 119.000],
    ["M9", 67.858, 125.000],
    ["M9", 67.858, 131.000],
    ["M9", 82.144, 169.000],
    ["M9", 82.144, 175.000],
    ["M9", 82.144, 181.000],
    ["M9", 75.001, 169.000],
    ["M9", 75.001, 175.000],
    ["M9", 75.001, 181.000],
    ["M9", 67.858, 169.000],
    ["M9", 67.858, 175.000],
    ["M9", 67.858, 181.000],
    ["M9", 82.144, 219.000],
    ["M9", 82.144, 225.000],
    ["M9", 82.144, 231.000],
    ["M9", 75.001, 219.000],
    ["M9", 75.001, 225.000],
    ["M9", 75.001, 231.000],
    ["M9", 67.858, 219.000],
    ["M9", 67.858, 225.000],
    ["M9", 67.858, 231.000],
    ["M9", 82.144, 269.000],
    ["M9", 82.144, 275.000],
    ["M9", 82.144, 281.000],
    ["M9", 75.001, 269.000],
    ["M9", 75.001, 275.000],
    ["M9", 75.001, 281.000],
    ["M9", 67.858, 269.000],
    ["M9", 67.858, 275.000],
    ["M9", 67.858, 281.000],
    ["M9", 82.144, 319.000],
    ["M9", 82.144, 325.000],
    ["M9", 82.144, 331.000],
    ["M9", 75.001, 319.000],
    ["M9", 75.001, 325.000],
    ["M9", 75.001, 331.000],
    ["M9", 67.858, 319.000],
    ["M9", 67.858, 325.000],
    ["M9", 67.858, 331.000],
    ["M9", 132.145, 19.000],
    ["M9", 132.145, 25.000],
    ["M9", 132.145, 31.000],
    ["M9", 125.002, 19.000],
    ["M9", 125.002, 25.000],
    ["M9", 125.002, 31.000],
    ["M9", 117.859, 19.000],
    ["M9", 117.859, 25.000],
    ["M9", 117.859, 31.000],
    ["M9", 132.145, 69.000],
    ["M9", 132.145, 75.000],
    ["M9", 132.145, 81.000],
    ["M9", 125.002, 69.000],
    ["M9", 125.002, 75.000],
    ["M9", 125.002, 81.000],
    ["M9", 117.859, 69.000],
    ["M9", 117.859, 75.000],
    ["M9", 117.859, 81.000],
    ["M9", 132.145, 119.000],
    ["M9", 132.145, 125.000],
    ["M9", 132.145, 131.000],
    ["M9", 125.002, 119.000],
    ["M9", 125.002, 125.000],
    ["M9", 125.002, 131.000],
    ["M9", 117.859, 119.000],
    ["M9", 117.859, 125.000],
    ["M9", 117.859, 131.000],
    ["M9", 132.145, 169.000],
    ["M9", 132.145, 175.000],
    ["M9", 132.145, 181.000],
    ["M9", 125.002, 169.000],
    ["M9", 125.002, 175.000],
    ["M9", 125.002, 181.000],
    ["M9", 117.859, 169.000],
    ["M9", 117.859, 175.000],
    ["M9", 117.859, 181.000],
    ["M9", 132.145, 219.000],
    ["M9", 132.145, 225.000],
    ["M9", 132.145, 231.000],
    ["M9", 125.002, 219.000],
    ["M9", 125.002, 225.000],
    ["M9", 125.002, 231.000],
    ["M9", 117.859, 219.000],
    ["M9", 117.859, 225.000],
    ["M9", 117.859, 231.000],
    ["M9", 132.145, 269.000],
    ["M9", 132.145, 275.000],
    ["M9", 132.145, 281.000],
    ["M9", 125.002, 269.000],
    ["M9", 125.002, 275.000],
    ["M9", 125.002, 281.000],
    ["M9", 117.859, 269.000],
    ["M9", 117.859, 275.000],
    ["M9", 117.859, 281.000],
    ["M9", 132.145, 319.000],
    ["M9", 132.145, 325.000],
    ["M9", 132.145, 331.000],
    ["M9", 125.002, 319.000],
    ["M9", 125.002, 325.000],
    ["M9", 125.002, 331.000],
    ["M9", 117.859, 319.000],
    ["M9", 117.859, 325.000],
    ["M9", 117.859, 331.000],
    ["M9", 182.146, 19.000],
    ["M9", 182.146, 25.000],
    ["M9", 182.146, 31.000],
    ["M9", 175.003, 19.000],
    ["M9", 175.003, 25.000],
    ["M9", 175.003, 31.000],
    ["M9", 167.860, 19.000],
    ["M9", 167.860, 25.000],
    ["M9", 167.860, 31.000],
    ["M9", 182.146, 69.000],
    ["M9", 182.146, 75.000],
    ["M9", 182.146, 81.000],
    ["M9", 175.003, 69.000],
    ["M9", 175.003, 75.000],
    ["M9", 175.003, 81.000],
    ["M9", 167.860, 69.000],
    ["M9", 167.860, 75.000],
    ["M9", 167.860, 81.000],
    ["M9", 182.146, 119.000],
    ["M9", 182.146, 125.000],
    ["M9", 182.146, 131.000],
    ["M9", 175.003, 119.000],
    ["M9", 175.003, 125.000],
    ["M9", 175.003, 131.000],
    ["M9", 167.860, 119.000],
    ["M9", 167.860, 125.000],
    ["M9", 167.860, 131.000],
    ["M9", 182.146, 169.000],
    ["M9", 182.146, 175.000],
    ["M9", 182.146, 181.000],
    ["M9", 175.003, 169.000],
    ["M9", 175.003, 175.000],
    ["M9", 175.003, 181.000],
    ["M9", 167.860, 169.000],
    ["M9", 167.860, 175.000],
    ["M9", 167.860, 181.000],
    ["M9", 182.146, 219.000],
    ["M9", 182.146, 225.000],
    ["M9", 182.146, 231.000],
    ["M9", 175.003, 219.000],
    ["M9", 175.003, 225.000],
    ["M9", 175.003, 231.000],
    ["M9", 167.860, 219.000],
    ["M9", 167.860, 225.000],
    ["M9", 167.860, 231.000],
    ["M9", 182.146, 269.000],
    ["M9", 182.146, 275.000],
    ["M9", 182.146, 281.000],
    ["M9", 175.003, 269.000],
    ["M9", 175.003, 275.000],
    ["M9", 175.003, 281.000],
    ["M9", 167.860, 269.000],
    ["M9", 167.860, 275.000],
    ["M9", 167.860, 281.000],
    ["M9", 182.146, 319.000],
    ["M9", 182.146, 325.000],
    ["M9", 182.146, 331.000],
    ["M9", 175.003, 319.000],
    ["M9", 175.003, 325.000],
    ["M9", 175.003, 331.000],
    ["M9", 167.860, 319.000],
    ["M9", 167.860, 325.000],
    ["M9", 167.860, 331.000],
    ["M9", 232.147, 19.000],
    ["M9", 232.147, 25.000],
    ["M9", 232.147, 31.000],
    ["M9", 225.004, 19.000],
    ["M9", 225.004, 25.000],
    ["M9", 225.004, 31.000],
    ["M9", 217.861, 19.000],
    ["M9", 217.861, 25.000],
    ["M9", 217.861, 31.000],
    ["M9", 232.147, 69.000],
    ["M9", 232.147, 75.000],
    ["M9", 232.147, 81.000],
    ["M9", 225.004, 69.000],
    ["M9", 225.004, 75.000],
    ["M9", 225.004, 81.000],
    ["M9", 217.861, 69.000],
    ["M9", 217.861, 75.000],
    ["M9", 217.861, 81.000],
    ["M9", 232.147, 119.000],
    ["M9", 232.147, 125.000],
    ["M9", 232.147, 131.000],
    ["M9", 225.004, 119.000],
    ["M9", 225.004, 125.000],
    ["M9", 225.004, 131.000],
    ["M9", 217.861, 119.000],
    ["M9", 217.861, 125.000],
    ["M9", 217.861, 131.000],
    ["M9", 232.147, 169.000],
    ["M9", 232.147, 175.000],
    ["M9", 232.147, 181.000],
    ["M9", 225.004, 169.000],
    ["M9", 225.004, 175.000],
    ["M9", 225.004, 181.000],
    ["M9", 217.861, 169.000],
    ["M9", 217.861, 175.000],
    ["M9", 217.861, 181.000],
    ["M9", 282.148, 19.000],
    ["M9", 282.148, 25.000],
    ["M9", 282.148, 31.000],
    ["M9", 275.005, 19.000],
    ["M9", 275.005, 25.000],
    ["M9", 275.005, 31.000],
    ["M9", 267.862, 19.000],
    ["M9", 267.862, 25.000],
    ["M9", 267.862, 31.000],
    ["M9", 282.148, 69.000],
    ["M9", 282.148, 75.000],
    ["M9", 282.148, 81.000],
    ["M9", 275.005, 69.000],
    ["M9", 275.005, 75.000],
    ["M9", 275.005, 81.000],
    ["M9", 267.862, 69.000],
    ["M9", 267.862, 75.000],
    ["M9", 267.862, 81.000],
    ["M9", 282.148, 119.000],
    ["M9", 282.148, 125.000],
    ["M9", 282.148, 131.000],
    ["M9", 275.005, 119.000],
    ["M9", 275.005, 125.000],
    ["M9", 275.005, 131.000],
    ["M9", 267.862, 119.000],
    ["M9", 267.862, 125.000],
    ["M9", 267.862, 131.000],
    ["M9", 282.148, 169.000],
    ["M9", 282.148, 175.000],
    ["M9", 282.148, 181.000],
    ["M9", 275.005, 169.000],
    ["M9", 275.005, 175.000],
    ["M9", 275.005, 181.000],
    ["M9", 267.862, 169.000],
    ["M9", 267.862, 175.000],
    ["M9", 267.862, 181.000],
    ["M9", 332.149, 19.000],
    ["M9", 332.149, 25.000],
    ["M9", 332.149, 31.000],
    ["M9", 325.006, 19.000],
    ["M9", 325.006, 25.000],
    ["M9", 325.006, 31.000],
    ["M9", 317.863, 19.000],
    ["M9", 317.863, 25.000],
    ["M9", 317.863, 31.000],
    ["M9", 332.149, 69.000],
    ["M9", 332.149, 75.000],
    ["M9", 332.149, 81.000],
    ["M9", 325.006, 69.000],
    ["M9", 325.006, 75.000],
    ["M9", 325.006, 81.000],
    ["M9", 317.863, 69.000],
    ["M9", 317.863, 75.000],
    ["M9", 317.863, 81.000],
    ["M9", 332.149, 119.000],
    ["M9", 332.149, 125.000],
    ["M9", 332.149, 131.000],
    ["M9", 325.006, 119.000],
    ["M9", 325.006, 125.000],
    ["M9", 325.006, 131.000],
    ["M9", 317.863, 119.000],
    ["M9", 317.863, 125.000],
    ["M9", 317.863, 131.000],
    ["M9", 332.149, 169.000],
    ["M9", 332.149, 175.000],
    ["M9", 332.149, 181.000],
    ["M9", 325.006, 169.000],
    ["M9", 325.006, 175.000],
    ["M9", 325.006, 181.000],
    ["M9", 317.863, 169.000],
    ["M9", 317.863, 175.000],
    ["M9", 317.863, 181.000],
    ["M9", 382.150, 19.000],
    ["M9", 382.150, 25.000],
    ["M9", 382.150, 31.000],
    ["M9", 375.007, 19.000],
    ["M9", 375.007, 25.000],
    ["M9", 375.007, 31.000],
    ["M9", 367.864, 19.000],
    ["M9", 367.864, 25.000],
    ["M9", 367.864, 31.000],
    ["M9", 382.150, 69.000],
    ["M9", 382.150, 75.000],
    ["M9", 382.150, 81.000],
    ["M9", 375.007, 69.000],
    ["M9", 375.007, 75.000],
    ["M9", 375.007, 81.000],
    ["M9", 367.864, 69.000],
    ["M9", 367.864, 75.000],
    ["M9", 367.864, 81.000],
    ["M9", 382.150, 119.000],
    ["M9", 382.150, 125.000],
    ["M9", 382.150, 131.000],
    ["M9", 375.007, 119.000],
    ["M9", 375.007, 125.000],
    ["M9", 375.007, 131.000],
    ["M9", 367.864, 119.000],
    ["M9", 367.864, 125.000],
    ["M9", 367.864, 131.000],
    ["M9", 382.150, 169.000],
    ["M9", 382.150, 175.000],
    ["M9", 382.150, 181.000],
    ["M9", 375.007, 169.000],
    ["M9", 375.007, 175.000],
    ["M9", 375.007, 181.000],
    ["M9", 367.864, 169.000],
    ["M9", 367.864, 175.000],
    ["M9", 367.864, 181.000],
    ["M9", 432.151, 19.000],
    ["M9", 432.151, 25.000],
    ["M9", 432.151, 31.000],
    ["M9", 425.008, 19.000],
    ["M9", 425.008, 25.000],
    ["M9", 425.008, 31.000],
    ["M9", 417.865, 19.000],
    ["M9", 417.865, 25.000],
    ["M9", 417.865, 31.000],
    ["M9", 432.151, 69.000],
    ["M9", 432.151, 75.000],
    ["M9", 432.151, 81.000],
    ["M9", 425.008, 69.000],
    ["M9", 425.008, 75.000],
    ["M9", 425.008, 81.000],
    ["M9", 417.865, 69.000],
    ["M9", 417.865, 75.000],
    ["M9", 417.865, 81.000],
    ["M9", 432.151, 119.000],
    ["M9", 432.151, 125.000],
    ["M9", 432.151, 131.000],
    ["M9", 425.008, 119.000],
    ["M9", 425.008, 125.000],
    ["M9", 425.008, 131.000],
    ["M9", 417.865, 119.000],
    ["M9", 417.865, 125.000],
    ["M9", 417.865, 131.000],
    ["M9", 432.151, 169.000],
    ["M9", 432.151, 175.000],
    ["M9", 432.151, 181.000],
    ["M9", 425.008, 169.000],
    ["M9", 425.008, 175.000],
    ["M9", 425.008, 181.000],
    ["M9", 417.865, 169.000],
    ["M9", 417.865, 175.000],
    ["M9", 417.865, 181.000],
]
sources.VSS = [
    ["M9", 57.143, 44.000],
    ["M9", 57.143, 50.000],
    ["M9", 57.143, 56.000],
    ["M9", 50.000, 44.000],
    ["M9", 50.000, 50.000],
    ["M9", 50.000, 56.000],
    ["M9", 42.857, 44.000],
    ["M9", 42.857, 50.000],
    ["M9", 42.857, 56.000],
    ["M9", 57.143, 94.000],
    ["M9", 57.143, 100.000],
    ["M9", 57.143, 106.000],
    ["M9", 50.000, 94.000],
    ["M9", 50.000, 100.000],
    ["M9", 50.000, 106.000],
    ["M9", 42.857, 94.000],
    ["M9", 42.857, 100.000],
    ["M9", 42.857, 106.000],
    ["M9", 57.143, 144.000],
    ["M9", 57.143, 150.000],
    ["M9", 57.143, 156.000],
    ["M9", 50.000, 144.000],
    ["M9", 50.000, 150.000],
    ["M9", 50.000, 156.000],
    ["M9", 42.857, 144.000],
    ["M9", 42.857, 150.000],
    ["M9", 42.857, 156.000],
    ["M9", 57.143, 194.000],
    ["M9", 57.143, 200.000],
    ["M9", 57.143, 206.000],
    ["M9", 50.000, 194.000],
    ["M9", 50.000, 200.000],
    ["M9", 50.000, 206.000],
    ["M9", 42.857, 194.000],
    ["M9", 42.857, 200.000],
    ["M9", 42.857, 206.000],
    ["M9", 57.143, 244.000],
    ["M9", 57.143, 250.000],
    ["M9", 57.143, 256.000],
    ["M9", 50.000, 244.000],
    ["M9", 50.000, 250.000],
    ["M9", 50.000, 256.000],
    ["M9", 42.857, 244.000],
    ["M9", 42.857, 250.000],
    ["M9", 42.857, 256.000],
    ["M9", 57.143, 294.000],
    ["M9", 57.143, 300.000],
    ["M9", 57.143, 306.000],
    ["M9", 50.000, 294.000],
    ["M9", 50.000, 300.000],
    ["M9", 50.000, 306.000],
    ["M9", 42.857, 294.000],
    ["M9", 42.857, 300.000],
    ["M9", 42.857, 306.000],
    ["M9", 57.143, 344.000],
    ["M9", 57.143, 350.000],
    ["M9", 57.143, 356.000],
    ["M9", 50.000, 344.000],
    ["M9", 50.000, 350.000],
    ["M9", 50.000, 356.000],
    ["M9", 42.857, 344.000],
    ["M9", 42.857, 350.000],
    ["M9", 42.857, 356.000],
    ["M9", 107.144, 44.000],
    ["M9", 107.144, 50.000],
    ["M9", 107.144, 56.000],
    ["M9", 100.001, 44.000],
    ["M9", 100.001, 50.000],
    ["M9", 100.001, 56.000],
    ["M9", 92.858, 44.000],
    ["M9", 92.858, 50.000],
    ["M9", 92.858, 56.000],
    ["M9", 107.144, 94.000],
    ["M9", 107.144, 100.000],
    ["M9", 107.144, 106.000],
    ["M9", 100.001, 94.000],
    ["M9", 100.001, 100.000],
    ["M9", 100.001, 106.000],
    ["M9", 92.858, 94.000],
    ["M9", 92.858, 100.000],
    ["M9", 92.858, 106.000],
    ["M9", 107.144, 144.000],
    ["M9", 107.144, 150.000],
    ["M9", 107.144, 156.000],
    ["M9", 100.001, 144.000],
    ["M9", 100.001, 150.000],
    ["M9", 100.001, 156.000],
    ["M9", 92.858, 144.000],
    ["M9", 92.858, 150.000],
    ["M9", 92.858, 156.000],
    ["M9", 107.144, 194.000],
    ["M9", 107.144, 200.000],
    ["M9", 107.144, 206.000],
    ["M9", 100.001, 194.000],
    ["M9", 100.001, 200.000],
    ["M9", 100.001, 206.000],
    ["M9", 92.858, 194.000],
    ["M9", 92.858, 200.000],
    ["M9", 92.858, 206.000],
    ["M9", 107.144, 244.000],
    ["M9", 107.144, 250.000],
    ["M9", 107.144, 256.000],
    ["M9", 100.001, 244.000],
    ["M9", 100.001, 250.000],
    ["M9", 100.001, 256.000],
    ["M9", 92.858, 244.000],
    ["M9", 92.858, 250.000],
    ["M9", 92.858, 256.000],
    ["M9", 107.144, 294.000],
    ["M9", 107.144, 300.000],
    ["M9", 107.144, 306.000],
    ["M9", 100.001, 294.000],
    ["M9", 100.001, 300.000],
    ["M9", 100.001, 306.000],
    ["M9", 92.858, 294.000],
    ["M9", 92.858, 300.000],
    ["M9", 92.858, 306.000],
    ["M9", 107.144, 344.000],
    ["M9", 107.144, 350.000],
    ["M9", 107.144, 356.000],
    ["M9", 100.001, 344.000],
    ["M9", 100.001, 350.000],
    ["M9", 100.001, 356.000],
    ["M9", 92.858, 344.000],
    ["M9", 92.858, 350.000],
    ["M9", 92.858, 356.000],
    ["M9", 157.145, 44.000],
    ["M9", 157.145, 50.000],
    ["M9", 157.145, 56.000],
    ["M9", 150.002, 44.000],
    ["M9", 150.002, 50.000],
    ["M9", 150.002, 56.000],
    ["M9", 142.859, 44.000],
    ["M9", 142.859, 50.000],
    ["M9", 142.859, 56.000],
    ["M9", 157.145, 94.000],
    ["M9", 157.145, 100.000],
    ["M9", 157.145, 106.000],
    ["M9", 150.002, 94.000],
    ["M9", 150.002, 100.000],
    ["M9", 150.002, 106.000],
    ["M9", 142.859, 94.000],
    ["M9", 142.859, 100.000],
    ["M9", 142.859, 106.000],
    ["M9", 157.145, 144.000],
    ["M9", 157.145, 150.000],
    ["M9", 157.145, 156.000],
    ["M9", 150.002, 144.000],
    ["M9", 150.002, 150.000],
    ["M9", 150.002, 156.000],
    ["M9", 142.859, 144.000],
    ["M9", 142.859, 150.000],
    ["M9", 142.859, 156.000],
    ["M9", 157.145, 194.000],
    ["M9", 157.145, 200.000],
    ["M9", 157.145, 206.000],
    ["M9", 150.002, 194.000],
    ["M9", 150.002, 200.000],
    ["M9", 150.002, 206.000],
    ["M9", 142.859, 194.000],
    ["M9", 142.859, 200.000],
    ["M9", 142.859, 206.000],
    ["M9", 157.145, 244.000],
    ["M9", 157.145, 250.000],
    ["M9", 157.145, 256.000],
    ["M9", 150.002, 244.000],
    ["M9", 150.002, 250.000],
    ["M9", 150.002, 256.000],
    ["M9", 142.859, 244.000],
    ["M9", 142.859, 250.000],
    ["M9", 142.859, 256.000],
    ["M9", 157.145, 294.000],
    ["M9", 157.145, 300.000],
    ["M9", 157.145, 306.000],
    ["M9", 150.002, 294.000],
    ["M9", 150.002, 300.000],
    ["M9", 150.002, 306.000],
    ["M9", 142.859, 294.000],
    ["M9", 142.859, 300.000],
    ["M9", 142.859, 306.000],
    ["M9", 157.145, 344.000],
    ["M9", 157.145, 350.000],
    ["M9", 157.145, 356.000],
    ["M9", 150.002, 344.000],
    ["M9", 150.002, 350.000],
    ["M9", 150.002, 356.000],
    ["M9", 142.859, 344.000],
    ["M9", 142.859, 350.000],
    ["M9", 142.859, 356.000],
    ["M9", 207.146, 44.000],
    ["M9", 207.146, 50.000],
    ["M9", 207.146, 56.000],
    ["M9", 200.003, 44.000],
    ["M9", 200.003, 50.000],
    ["M9", 200.003, 56.000],
    ["M9", 192.860, 44.000],
    ["M9", 192.860, 50.000],
    ["M9", 192.860, 56.000],
    ["M9", 207.146, 94.000],
    ["M9", 207.146, 100.000],
    ["M9", 207.146, 106.000],
    ["M9", 200.003, 94.000],
    ["M9", 200.003, 100.000],
    ["M9", 200.003, 106.000],
    ["M9", 192.860, 94.000],
    ["M9", 192.860, 100.000],
    ["M9", 192.860, 106.000],
    ["M9", 207.146, 144.000],
    ["M9", 207.146, 150.000],
    ["M9", 207.146, 156.000],
    ["M9", 200.003, 144.000],
    ["M9", 200.003, 150.000],
    ["M9", 200.003, 156.000],
    ["M9", 192.860, 144.000],
    ["M9", 192.860, 150.000],
    ["M9", 192.860, 156.000],
    ["M9", 207.146, 194.000],
    ["M9", 207.146, 200.000],
    ["M9", 207.146, 206.000],
    ["M9", 200.003, 194.000],
    ["M9", 200.003, 200.000],
    ["M9", 200.003, 206.000],
    ["M9", 192.860, 194.000],
    ["M9", 192.860, 200.000],
    ["M9", 192.860, 206.000],
    ["M9", 207.146, 244.000],
    ["M9", 207.146, 250.000],
    ["M9", 207.146, 256.000],
    ["M9", 200.003, 244.000],
    ["M9", 200.003, 250.000],
    ["M9", 200.003, 256.000],
    ["M9", 192.860, 244.000],
    ["M9", 192.860, 250.000],
    ["M9", 192.860, 256.000],
    ["M9", 207.146, 294.000],
    ["M9", 207.146, 300.000],
    ["M9", 207.146, 306.000],
    ["M9", 200.003, 294.000],
    ["M9", 200.003, 300.000],
    ["M9", 200.003, 306.000],
    ["M9", 192.860, 294.000],
    ["M9", 192.860, 300.000],
    ["M9", 192.860, 306.000],
    ["M9", 207.146, 344.000],
    ["M9", 207.146, 350.000],
    ["M9", 207.146, 356.000],
    ["M9", 200.003, 344.000],
    ["M9", 200.003, 350.000],
    ["M9", 200.003, 356.000],
    ["M9", 192.860, 344.000],
    ["M9", 192.860, 350.000],
    ["M9", 192.860, 356.000],
    ["M9", 257.147, 44.000],
    ["M9", 257.147, 50.000],
    ["M9", 257.147, 56.000],
    ["M9", 250.004, 44.000],
    ["M9", 250.004, 50.000],
    ["M9", 250.004, 56.000],
    ["M9", 242.861, 44.000],
    ["M9", 242.861, 50.000],
    ["M9", 242.861, 56.000],
    ["M9", 257.147, 94.000],
    ["M9", 257.147, 100.000],
    ["M9", 257.147, 106.000],
    ["M9", 250.004, 94.000],
    ["M9", 250.004, 100.000],
    ["M9", 250.004, 106.000],
    ["M9", 242.861, 94.000],
    ["M9", 242.861, 100.000],
    ["M9", 242.861, 106.000],
    ["M9", 257.147, 144.000],
    ["M9", 257.147, 150.000],
    ["M9", 257.147, 156.000],
    ["M9", 250.004, 144.000],
    ["M9", 250.004, 150.000],
    ["M9", 250.004, 156.000],
    ["M9", 242.861, 144.000],
    ["M9", 242.861, 150.000],
    ["M9", 242.861, 156.000],
    ["M9", 307.148, 44.000],
    ["M9", 307.148, 50.000],
    ["M9", 307.148, 56.000],
    ["M9", 300.005, 44.000],
    ["M9", 300.005, 50.000],
    ["M9", 300.005, 56.000],
    ["M9", 292.862, 44.000],
    ["M9", 292.862, 50.000],
    ["M9", 292.862, 56.000],
    ["M9", 307.148, 94.000],
    ["M9", 307.148, 100.000],
    ["M9", 307.148, 106.000],
    ["M9", 300.005, 94.000],
    ["M9", 300.005, 100.000],
    ["M9", 300.005, 106.000],
    ["M9", 292.862, 94.000],
    ["M9", 292.862, 100.000],
    ["M9", 292.862, 106.000],
    ["M9", 307.148, 144.000],
    ["M9", 307.148, 150.000],
    ["M9", 307.148, 156.000],
    ["M9", 300.005, 144.000],
    ["M9", 300.005, 150.000],
    ["M9", 300.005, 156.000],
    ["M9", 292.862, 144.000],
    ["M9", 292.862, 150.000],
    ["M9", 292.862, 156.000],
    ["M9", 357.149, 44.000],
    ["M9", 357.149, 50.000],
    ["M9", 357.149, 56.000],
    ["M9", 350.006, 44.000],
    ["M9", 350.006, 50.000],
    ["M9", 350.006, 56.000],
    ["M9", 342.863, 44.000],
    ["M9", 342.863, 50.000],
    ["M9", 342.863, 56.000],
    ["M9", 357.149, 94.000],
    ["M9", 357.149, 100.000],
    ["M9", 357.149, 106.000],
    ["M9", 350.006, 94.000],
    ["M9", 350.006, 100.000],
    ["M9", 350.006, 106.000],
    ["M9", 342.863, 94.000],
    ["M9", 342.863, 100.000],
    ["M9", 342.863, 106.000],
    ["M9", 357.149, 144.000],
    ["M9", 357.149, 150.000],
    ["M9", 357.149, 156.000],
    ["M9", 350.006, 144.000],
    ["M9", 350.006, 150.000],
    ["M9", 350.006, 156.000],
    ["M9", 342.863, 144.000],
    ["M9", 342.863, 150.000],
    ["M9", 342.863, 156.000],
    ["M9", 407.150, 44.000],
    ["M9", 407.150, 50.000],
    ["M9", 407.150, 56.000],
    ["M9", 400.007, 44.000],
    ["M9", 400.007, 50.000],
    ["M9", 400.007, 56.000],
    ["M9", 392.864, 44.000],
    ["M9", 392.864, 50.000],
    ["M9", 392.864, 56.000],
    ["M9", 407.150, 94.000],
    ["M9", 407.150, 100.000],
    ["M9", 407.150, 106.000],
    ["M9", 400.007, 94.000],
    ["M9", 400.007, 100.000],
    ["M9", 400.007, 106.000],
    ["M9", 392.864, 94.000],
    ["M9", 392.864, 100.000],
    ["M9", 392.864, 106.000],
    ["M9", 407.150, 144.000],
    ["M9", 407.150, 150.000],
    ["M9", 407.150, 156.000],
    ["M9", 400.007, 144.000],
    ["M9", 400.007, 150.000],
    ["M9", 400.007, 156.000],
    ["M9", 392.864, 144.000],
    ["M9", 392.864, 150.000],
    ["M9", 392.864, 156.000],
]
