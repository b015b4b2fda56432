# Feed points with both bump grids 25 um east and 25 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 14.960, 24.505], ["M9", 14.960, 26.105], ["M9", 14.960, 27.705], ["M9", 14.960, 29.305], ["M9", 14.960, 30.905], ["M9", 14.960, 32.505], ["M9", 14.960, 34.105], ["M9", 14.960, 35.705], ["M9", 14.960, 37.305], ["M9", 14.960, 38.905], ["M9", 14.960, 74.505], ["M9", 14.960, 76.105], ["M9", 14.960, 77.705], ["M9", 14.960, 79.305], ["M9", 14.960, 80.905], ["M9", 14.960, 82.505], ["M9", 14.960, 84.105], ["M9", 14.960, 85.705], ["M9", 14.960, 87.305], ["M9", 14.960, 88.905], ["M9", 14.960, 124.505], ["M9", 14.960, 126.305], ["M9", 14.960, 128.105], ["M9", 14.960, 129.905], ["M9", 14.960, 131.705], ["M9", 14.960, 133.505], ["M9", 14.960, 135.305], ["M9", 14.960, 137.105], ["M9", 14.960, 138.905], ["M9", 14.960, 174.505], ["M9", 14.960, 176.305], ["M9", 14.960, 178.105], ["M9", 14.960, 179.905], ["M9", 14.960, 181.705], ["M9", 14.960, 183.505], ["M9", 14.960, 185.305], ["M9", 14.960, 187.105], ["M9", 14.960, 188.905], ["M9", 14.960, 224.505], ["M9", 14.960, 226.336], ["M9", 14.960, 228.167], ["M9", 14.960, 229.998], ["M9", 14.960, 231.828], ["M9", 14.960, 233.659], ["M9", 14.960, 235.490], ["M9", 58.455, 24.505], ["M9", 58.455, 26.105], ["M9", 58.455, 27.705], ["M9", 58.455, 29.305], ["M9", 58.455, 30.905], ["M9", 58.455, 32.505], ["M9", 58.455, 34.105], ["M9", 58.455, 35.705], ["M9", 58.455, 37.305], ["M9", 58.455, 38.905], ["M9", 58.455, 74.505], ["M9", 58.455, 76.105], ["M9", 58.455, 77.705], ["M9", 58.455, 79.305], ["M9", 58.455, 80.905], ["M9", 58.455, 82.505], ["M9", 58.455, 84.105], ["M9", 58.455, 85.705], ["M9", 58.455, 87.305], ["M9", 58.455, 88.905], ["M9", 58.455, 124.505], ["M9", 58.455, 126.305], ["M9", 58.455, 128.105], ["M9", 58.455, 129.905], ["M9", 58.455, 131.705], ["M9", 58.455, 133.505], ["M9", 58.455, 135.305], ["M9", 58.455, 137.105], ["M9", 58.455, 138.905], ["M9", 58.455, 174.505], ["M9", 58.455, 176.305], ["M9", 58.455, 178.105], ["M9", 58.455, 179.905], ["M9", 58.455, 181.705], ["M9", 58.455, 183.505], ["M9", 58.455, 185.305], ["M9", 58.455, 187.105], ["M9", 58.455, 188.905], ["M9", 58.455, 224.505], ["M9", 58.455, 226.336], ["M9", 58.455, 228.167], ["M9", 58.455, 229.998], ["M9", 58.455, 231.828], ["M9", 58.455, 233.659], ["M9", 58.455, 235.490], ["M9", 65.232, 24.505], ["M9", 65.232, 26.105], ["M9", 65.232, 27.705], ["M9", 65.232, 29.305], ["M9", 65.232, 30.905], ["M9", 65.232, 32.505], ["M9", 65.232, 34.105], ["M9", 65.232, 35.705], ["M9", 65.232, 37.305], ["M9", 65.232, 38.905], ["M9", 65.232, 74.505], ["M9", 65.232, 76.105], ["M9", 65.232, 77.705], ["M9", 65.232, 79.305], ["M9", 65.232, 80.905], ["M9", 65.232, 82.505], ["M9", 65.232, 84.105], ["M9", 65.232, 85.705], ["M9", 65.232, 87.305], ["M9", 65.232, 88.905], ["M9", 65.232, 124.505], ["M9", 65.232, 126.305], ["M9", 65.232, 128.105], ["M9", 65.232, 129.905], ["M9", 65.232, 131.705], ["M9", 65.232, 133.505], ["M9", 65.232, 135.305], ["M9", 65.232, 137.105], ["M9", 65.232, 138.905], ["M9", 65.232, 174.505], ["M9", 65.232, 176.305], ["M9", 65.232, 178.105], ["M9", 65.232, 179.905], ["M9", 65.232, 181.705], ["M9", 65.232, 183.505], ["M9", 65.232, 185.305], ["M9", 65.232, 187.105], ["M9", 65.232, 188.905], ["M9", 65.232, 224.505], ["M9", 65.232, 226.336], ["M9", 65.232, 228.167], ["M9", 65.232, 229.998], ["M9", 65.232, 231.828], ["M9", 65.232, 233.659], ["M9", 65.232, 235.490], ["M9", 72.090, 24.505], ["M9", 72.090, 26.105], ["M9", 72.090, 27.705], ["M9", 72.090, 29.305], ["M9", 72.090, 30.905], ["M9", 72.090, 32.505], ["M9", 72.090, 34.105], ["M9", 72.090, 35.705], ["M9", 72.090, 37.305], ["M9", 72.090, 38.905], ["M9", 72.090, 74.505], ["M9", 72.090, 76.105], ["M9", 72.090, 77.705], ["M9", 72.090, 79.305], ["M9", 72.090, 80.905], ["M9", 72.090, 82.505], ["M9", 72.090, 84.105], ["M9", 72.090, 85.705], ["M9", 72.090, 87.305], ["M9", 72.090, 88.905], ["M9", 72.090, 124.505], ["M9", 72.090, 126.305], ["M9", 72.090, 128.105], ["M9", 72.090, 129.905], ["M9", 72.090, 131.705], ["M9", 72.090, 133.505], ["M9", 72.090, 135.305], ["M9", 72.090, 137.105], ["M9", 72.090, 138.905], ["M9", 72.090, 174.505], ["M9", 72.090, 176.305], ["M9", 72.090, 178.105], ["M9", 72.090, 179.905], ["M9", 72.090, 181.705], ["M9", 72.090, 183.505], ["M9", 72.090, 185.305], ["M9", 72.090, 187.105], ["M9", 72.090, 188.905], ["M9", 72.090, 224.505], ["M9", 72.090, 226.336], ["M9", 72.090, 228.167], ["M9", 72.090, 229.998], ["M9", 72.090, 231.828], ["M9", 72.090, 233.659], ["M9", 72.090, 235.490], ["M9", 107.217, 24.505], ["M9", 107.217, 26.105], ["M9", 107.217, 27.705], ["M9", 107.217, 29.305], ["M9", 107.217, 30.905], ["M9", 107.217, 32.505], ["M9", 107.217, 34.105], ["M9", 107.217, 35.705], ["M9", 107.217, 37.305], ["M9", 107.217, 38.905], ["M9", 107.217, 74.505], ["M9", 107.217, 76.105], ["M9", 107.217, 77.705], ["M9", 107.217, 79.305], ["M9", 107.217, 80.905], ["M9", 107.217, 82.505], ["M9", 107.217, 84.105], ["M9", 107.217, 85.705], ["M9", 107.217, 87.305], ["M9", 107.217, 88.905], ["M9", 107.217, 124.505], ["M9", 107.217, 126.305], ["M9", 107.217, 128.105], ["M9", 107.217, 129.905], ["M9", 107.217, 131.705], ["M9", 107.217, 133.505], ["M9", 107.217, 135.305], ["M9", 107.217, 137.105], ["M9", 107.217, 138.905], ["M9", 107.217, 174.505], ["M9", 107.217, 176.305], ["M9", 107.217, 178.105], ["M9", 107.217, 179.905], ["M9", 107.217, 181.705], ["M9", 107.217, 183.505], ["M9", 107.217, 185.305], ["M9", 107.217, 187.105], ["M9", 107.217, 188.905], ["M9", 107.217, 224.505], ["M9", 107.217, 226.336], ["M9", 107.217, 228.167], ["M9", 107.217, 229.998], ["M9", 107.217, 231.828], ["M9", 107.217, 233.659], ["M9", 107.217, 235.490], ["M9", 113.994, 24.505], ["M9", 113.994, 26.105], ["M9", 113.994, 27.705], ["M9", 113.994, 29.305], ["M9", 113.994, 30.905], ["M9", 113.994, 32.505], ["M9", 113.994, 34.105], ["M9", 113.994, 35.705], ["M9", 113.994, 37.305], ["M9", 113.994, 38.905], ["M9", 113.994, 74.505], ["M9", 113.994, 76.105], ["M9", 113.994, 77.705], ["M9", 113.994, 79.305], ["M9", 113.994, 80.905], ["M9", 113.994, 82.505], ["M9", 113.994, 84.105], ["M9", 113.994, 85.705], ["M9", 113.994, 87.305], ["M9", 113.994, 88.905], ["M9", 113.994, 124.505], ["M9", 113.994, 126.305], ["M9", 113.994, 128.105], ["M9", 113.994, 129.905], ["M9", 113.994, 131.705], ["M9", 113.994, 133.505], ["M9", 113.994, 135.305], ["M9", 113.994, 137.105], ["M9", 113.994, 138.905], ["M9", 113.994, 174.505], ["M9", 113.994, 176.305], ["M9", 113.994, 178.105], ["M9", 113.994, 179.905], ["M9", 113.994, 181.705], ["M9", 113.994, 183.505], ["M9", 113.994, 185.305], ["M9", 113.994, 187.105], ["M9", 113.994, 188.905], ["M9", 113.994, 224.505], ["M9", 113.994, 226.336], ["M9", 113.994, 228.167], ["M9", 113.994, 229.998], ["M9", 113.994, 231.828], ["M9", 113.994, 233.659], ["M9", 113.994, 235.490], ["M9", 122.718, 24.505], ["M9", 122.718, 26.105], ["M9", 122.718, 27.705], ["M9", 122.718, 29.305], ["M9", 122.718, 30.905], ["M9", 122.718, 32.505], ["M9", 122.718, 34.105], ["M9", 122.718, 35.705], ["M9", 122.718, 37.305], ["M9", 122.718, 38.905], ["M9", 122.718, 74.505], ["M9", 122.718, 76.105], ["M9", 122.718, 77.705], ["M9", 122.718, 79.305], ["M9", 122.718, 80.905], ["M9", 122.718, 82.505], ["M9", 122.718, 84.105], ["M9", 122.718, 85.705], ["M9", 122.718, 87.305], ["M9", 122.718, 88.905], ["M9", 122.718, 124.505], ["M9", 122.718, 126.305], ["M9", 122.718, 128.105], ["M9", 122.718, 129.905], ["M9", 122.718, 131.705], ["M9", 122.718, 133.505], ["M9", 122.718, 135.305], ["M9", 122.718, 137.105], ["M9", 122.718, 138.905], ["M9", 122.718, 174.505], ["M9", 122.718, 176.305], ["M9", 122.718, 178.105], ["M9", 122.718, 179.905], ["M9", 122.718, 181.705], ["M9", 122.718, 183.505], ["M9", 122.718, 185.305], ["M9", 122.718, 187.105], ["M9", 122.718, 188.905], ["M9", 122.718, 224.505], ["M9", 122.718, 226.336], ["M9", 122.718, 228.167], ["M9", 122.718, 229.998], ["M9", 122.718, 231.828], ["M9", 122.718, 233.659], ["M9", 122.718, 235.490], ["M9", 161.450, 24.505], ["M9", 161.450, 26.105], ["M9", 161.450, 27.705], ["M9", 161.450, 29.305], ["M9", 161.450, 30.905], ["M9", 161.450, 32.505], ["M9", 161.450, 34.105], ["M9", 161.450, 35.705], ["M9", 161.450, 37.305], ["M9", 161.450, 38.905], ["M9", 161.450, 74.505], ["M9", 161.450, 76.105], ["M9", 161.450, 77.705], ["M9", 161.450, 79.305], ["M9", 161.450, 80.905], ["M9", 161.450, 82.505], ["M9", 161.450, 84.105], ["M9", 161.450, 85.705], ["M9", 161.450, 87.305], ["M9", 161.450, 88.905], ["M9", 161.450, 124.505], ["M9", 161.450, 126.305], ["M9", 161.450, 128.105], ["M9", 161.450, 129.905], ["M9", 161.450, 131.705], ["M9", 161.450, 133.505], ["M9", 161.450, 135.305], ["M9", 161.450, 137.105], ["M9", 161.450, 138.905], ["M9", 161.450, 174.505], ["M9", 161.450, 176.305], ["M9", 161.450, 178.105], ["M9", 161.450, 179.905], ["M9", 161.450, 181.705], ["M9", 161.450, 183.505], ["M9", 161.450, 185.305], ["M9", 161.450, 187.105], ["M9", 161.450, 188.905], ["M9", 161.450, 224.505], ["M9", 161.450, 226.336], ["M9", 161.450, 228.167], ["M9", 161.450, 229.998], ["M9", 161.450, 231.828], ["M9", 161.450, 233.659], ["M9", 161.450, 235.490], ["M9", 166.996, 89.184], ["M9", 166.996, 124.105], ["M9", 166.996, 124.949], ["M9", 166.996, 125.794], ["M9", 166.996, 126.638], ["M9", 166.996, 127.483], ["M9", 166.996, 128.327], ["M9", 166.996, 129.172], ["M9", 166.996, 130.016], ["M9", 166.996, 130.861], ["M9", 166.996, 131.705], ["M9", 166.996, 132.549], ["M9", 166.996, 133.394], ["M9", 166.996, 134.238], ["M9", 166.996, 135.083], ["M9", 166.996, 135.927], ["M9", 166.996, 136.772], ["M9", 166.996, 137.616], ["M9", 166.996, 138.461], ["M9", 166.996, 139.305], ["M9", 214.488, 24.505], ["M9", 214.488, 26.105], ["M9", 214.488, 27.705], ["M9", 214.488, 29.305], ["M9", 214.488, 30.905], ["M9", 214.488, 32.505], ["M9", 214.488, 34.105], ["M9", 214.488, 35.705], ["M9", 214.488, 37.305], ["M9", 214.488, 38.905], ["M9", 214.488, 74.505], ["M9", 214.488, 76.105], ["M9", 214.488, 77.705], ["M9", 214.488, 79.305], ["M9", 214.488, 80.905], ["M9", 214.488, 82.505], ["M9", 214.488, 84.105], ["M9", 214.488, 85.705], ["M9", 214.488, 87.305], ["M9", 214.488, 88.905], ["M9", 214.488, 124.505], ["M9", 214.488, 126.305], ["M9", 214.488, 128.105], ["M9", 214.488, 129.905], ["M9", 214.488, 131.705], ["M9", 214.488, 133.505], ["M9", 214.488, 135.305], ["M9", 214.488, 137.105], ["M9", 214.488, 138.905], ["M9", 214.488, 174.505], ["M9", 214.488, 176.305], ["M9", 214.488, 178.105], ["M9", 214.488, 179.905], ["M9", 214.488, 181.705], ["M9", 214.488, 183.505], ["M9", 214.488, 185.305], ["M9", 214.488, 187.105], ["M9", 214.488, 188.905], ["M9", 214.488, 224.505], ["M9", 214.488, 226.336], ["M9", 214.488, 228.167], ["M9", 214.488, 229.998], ["M9", 214.488, 231.828], ["M9", 214.488, 233.659], ["M9", 214.488, 235.490], ["M9", 221.265, 24.505], ["M9", 221.265, 26.105], ["M9", 221.265, 27.705], ["M9", 221.265, 29.305], ["M9", 221.265, 30.905], ["M9", 221.265, 32.505], ["M9", 221.265, 34.105], ["M9", 221.265, 35.705], ["M9", 221.265, 37.305], ["M9", 221.265, 38.905], ["M9", 221.265, 74.505], ["M9", 221.265, 76.105], ["M9", 221.265, 77.705], ["M9", 221.265, 79.305], ["M9", 221.265, 80.905], ["M9", 221.265, 82.505], ["M9", 221.265, 84.105], ["M9", 221.265, 85.705], ["M9", 221.265, 87.305], ["M9", 221.265, 88.905], ["M9", 221.265, 124.505], ["M9", 221.265, 126.305], ["M9", 221.265, 128.105], ["M9", 221.265, 129.905], ["M9", 221.265, 131.705], ["M9", 221.265, 133.505], ["M9", 221.265, 135.305], ["M9", 221.265, 137.105], ["M9", 221.265, 138.905], ["M9", 221.265, 174.505], ["M9", 221.265, 176.305], ["M9", 221.265, 178.105], ["M9", 221.265, 179.905], ["M9", 221.265, 181.705], ["M9", 221.265, 183.505], ["M9", 221.265, 185.305], ["M9", 221.265, 187.105], ["M9", 221.265, 188.905], ["M9", 221.265, 224.505], ["M9", 221.265, 226.336], ["M9", 221.265, 228.167], ["M9", 221.265, 229.998], ["M9", 221.265, 231.828], ["M9", 221.265, 233.659], ["M9", 221.265, 235.490], ["M9", 263.250, 24.505], ["M9", 263.250, 26.105], ["M9", 263.250, 27.705], ["M9", 263.250, 29.305], ["M9", 263.250, 30.905], ["M9", 263.250, 32.505], ["M9", 263.250, 34.105], ["M9", 263.250, 35.705], ["M9", 263.250, 37.305], ["M9", 263.250, 38.905], ["M9", 263.250, 74.505], ["M9", 263.250, 76.105], ["M9", 263.250, 77.705], ["M9", 263.250, 79.305], ["M9", 263.250, 80.905], ["M9", 263.250, 82.505], ["M9", 263.250, 84.105], ["M9", 263.250, 85.705], ["M9", 263.250, 87.305], ["M9", 263.250, 88.905], ["M9", 263.250, 124.505], ["M9", 263.250, 126.305], ["M9", 263.250, 128.105], ["M9", 263.250, 129.905], ["M9", 263.250, 131.705], ["M9", 263.250, 133.505], ["M9", 263.250, 135.305], ["M9", 263.250, 137.105], ["M9", 263.250, 138.905], ["M9", 263.250, 174.505], ["M9", 263.250, 176.305], ["M9", 263.250, 178.105], ["M9", 263.250, 179.905], ["M9", 263.250, 181.705], ["M9", 263.250, 183.505], ["M9", 263.250, 185.305], ["M9", 263.250, 187.105], ["M9", 263.250, 188.905], ["M9", 263.250, 224.505], ["M9", 263.250, 226.336], ["M9", 263.250, 228.167], ["M9", 263.250, 229.998], ["M9", 263.250, 231.828], ["M9", 263.250, 233.659], ["M9", 263.250, 235.490], ["M9", 270.027, 24.505], ["M9", 270.027, 26.105], ["M9", 270.027, 27.705], ["M9", 270.027, 29.305], ["M9", 270.027, 30.905], ["M9", 270.027, 32.505], ["M9", 270.027, 34.105], ["M9", 270.027, 35.705], ["M9", 270.027, 37.305], ["M9", 270.027, 38.905], ["M9", 270.027, 74.505], ["M9", 270.027, 76.105], ["M9", 270.027, 77.705], ["M9", 270.027, 79.305], ["M9", 270.027, 80.905], ["M9", 270.027, 82.505], ["M9", 270.027, 84.105], ["M9", 270.027, 85.705], ["M9", 270.027, 87.305], ["M9", 270.027, 88.905], ["M9", 270.027, 124.505], ["M9", 270.027, 126.305], ["M9", 270.027, 128.105], ["M9", 270.027, 129.905], ["M9", 270.027, 131.705], ["M9", 270.027, 133.505], ["M9", 270.027, 135.305], ["M9", 270.027, 137.105], ["M9", 270.027, 138.905], ["M9", 270.027, 174.505], ["M9", 270.027, 176.305], ["M9", 270.027, 178.105], ["M9", 270.027, 179.905], ["M9", 270.027, 181.705], ["M9", 270.027, 183.505], ["M9", 270.027, 185.305], ["M9", 270.027, 187.105], ["M9", 270.027, 188.905], ["M9", 270.027, 224.505], ["M9", 270.027, 226.336], ["M9", 270.027, 228.167], ["M9", 270.027, 229.998], ["M9", 270.027, 231.828], ["M9", 270.027, 233.659], ["M9", 270.027, 235.490], ["M9", 312.012, 24.505], ["M9", 312.012, 26.105], ["M9", 312.012, 27.705], ["M9", 312.012, 29.305], ["M9", 312.012, 30.905], ["M9", 312.012, 32.505], ["M9", 312.012, 34.105], ["M9", 312.012, 35.705], ["M9", 312.012, 37.305], ["M9", 312.012, 38.905], ["M9", 312.012, 74.505], ["M9", 312.012, 76.105], ["M9", 312.012, 77.705], ["M9", 312.012, 79.305], ["M9", 312.012, 80.905], ["M9", 312.012, 82.505], ["M9", 312.012, 84.105], ["M9", 312.012, 85.705], ["M9", 312.012, 87.305], ["M9", 312.012, 88.905], ["M9", 312.012, 124.505], ["M9", 312.012, 126.305], ["M9", 312.012, 128.105], ["M9", 312.012, 129.905], ["M9", 312.012, 131.705], ["M9", 312.012, 133.505], ["M9", 312.012, 135.305], ["M9", 312.012, 137.105], ["M9", 312.012, 138.905], ["M9", 312.012, 174.505], ["M9", 312.012, 176.305], ["M9", 312.012, 178.105], ["M9", 312.012, 179.905], ["M9", 312.012, 181.705], ["M9", 312.012, 183.505], ["M9", 312.012, 185.305], ["M9", 312.012, 187.105], ["M9", 312.012, 188.905], ["M9", 312.012, 224.505], ["M9", 312.012, 226.336], ["M9", 312.012, 228.167], ["M9", 312.012, 229.998], ["M9", 312.012, 231.828], ["M9", 312.012, 233.659], ["M9", 312.012, 235.490], ["M9", 318.789, 24.505], ["M9", 318.789, 26.105], ["M9", 318.789, 27.705], ["M9", 318.789, 29.305], ["M9", 318.789, 30.905], ["M9", 318.789, 32.505], ["M9", 318.789, 34.105], ["M9", 318.789, 35.705], ["M9", 318.789, 37.305], ["M9", 318.789, 38.905], ["M9", 318.789, 74.505], ["M9", 318.789, 76.105], ["M9", 318.789, 77.705], ["M9", 318.789, 79.305], ["M9", 318.789, 80.905], ["M9", 318.789, 82.505], ["M9", 318.789, 84.105], ["M9", 318.789, 85.705], ["M9", 318.789, 87.305], ["M9", 318.789, 88.905], ["M9", 318.789, 124.505], ["M9", 318.789, 126.305], ["M9", 318.789, 128.105], ["M9", 318.789, 129.905], ["M9", 318.789, 131.705], ["M9", 318.789, 133.505], ["M9", 318.789, 135.305], ["M9", 318.789, 137.105], ["M9", 318.789, 138.905], ["M9", 318.789, 174.505], ["M9", 318.789, 176.305], ["M9", 318.789, 178.105], ["M9", 318.789, 179.905], ["M9", 318.789, 181.705], ["M9", 318.789, 183.505], ["M9", 318.789, 185.305], ["M9", 318.789, 187.105], ["M9", 318.789, 188.905], ["M9", 318.789, 224.505], ["M9", 318.789, 226.336], ["M9", 318.789, 228.167], ["M9", 318.789, 229.998], ["M9", 318.789, 231.828], ["M9", 318.789, 233.659], ["M9", 318.789, 235.490]]
sources.VSS = [["M9", 32.925, 2.920], ["M9", 32.925, 4.751], ["M9", 32.925, 6.582], ["M9", 32.925, 8.412], ["M9", 32.925, 10.243], ["M9", 32.925, 12.074], ["M9", 32.925, 13.905], ["M9", 32.925, 49.505], ["M9", 32.925, 51.105], ["M9", 32.925, 52.705], ["M9", 32.925, 54.305], ["M9", 32.925, 55.905], ["M9", 32.925, 57.505], ["M9", 32.925, 59.105], ["M9", 32.925, 60.705], ["M9", 32.925, 62.305], ["M9", 32.925, 63.905], ["M9", 32.925, 99.505], ["M9", 32.925, 101.105], ["M9", 32.925, 102.705], ["M9", 32.925, 104.305], ["M9", 32.925, 105.905], ["M9", 32.925, 107.505], ["M9", 32.925, 109.105], ["M9", 32.925, 110.705], ["M9", 32.925, 112.305], ["M9", 32.925, 113.905], ["M9", 32.925, 149.505], ["M9", 32.925, 151.305], ["M9", 32.925, 153.105], ["M9", 32.925, 154.905], ["M9", 32.925, 156.705], ["M9", 32.925, 158.505], ["M9", 32.925, 160.305], ["M9", 32.925, 162.105], ["M9", 32.925, 163.905], ["M9", 32.925, 199.505], ["M9", 32.925, 201.305], ["M9", 32.925, 203.105], ["M9", 32.925, 204.905], ["M9", 32.925, 206.705], ["M9", 32.925, 208.505], ["M9", 32.925, 210.305], ["M9", 32.925, 212.105], ["M9", 32.925, 213.905], ["M9", 39.702, 2.920], ["M9", 39.702, 4.751], ["M9", 39.702, 6.582], ["M9", 39.702, 8.412], ["M9", 39.702, 10.243], ["M9", 39.702, 12.074], ["M9", 39.702, 13.905], ["M9", 39.702, 49.505], ["M9", 39.702, 51.105], ["M9", 39.702, 52.705], ["M9", 39.702, 54.305], ["M9", 39.702, 55.905], ["M9", 39.702, 57.505], ["M9", 39.702, 59.105], ["M9", 39.702, 60.705], ["M9", 39.702, 62.305], ["M9", 39.702, 63.905], ["M9", 39.702, 99.505], ["M9", 39.702, 101.105], ["M9", 39.702, 102.705], ["M9", 39.702, 104.305], ["M9", 39.702, 105.905], ["M9", 39.702, 107.505], ["M9", 39.702, 109.105], ["M9", 39.702, 110.705], ["M9", 39.702, 112.305], ["M9", 39.702, 113.905], ["M9", 39.702, 149.505], ["M9", 39.702, 151.305], ["M9", 39.702, 153.105], ["M9", 39.702, 154.905], ["M9", 39.702, 156.705], ["M9", 39.702, 158.505], ["M9", 39.702, 160.305], ["M9", 39.702, 162.105], ["M9", 39.702, 163.905], ["M9", 39.702, 199.505], ["M9", 39.702, 201.305], ["M9", 39.702, 203.105], ["M9", 39.702, 204.905], ["M9", 39.702, 206.705], ["M9", 39.702, 208.505], ["M9", 39.702, 210.305], ["M9", 39.702, 212.105], ["M9", 39.702, 213.905], ["M9", 47.090, 2.920], ["M9", 47.090, 4.751], ["M9", 47.090, 6.582], ["M9", 47.090, 8.412], ["M9", 47.090, 10.243], ["M9", 47.090, 12.074], ["M9", 47.090, 13.905], ["M9", 47.090, 49.505], ["M9", 47.090, 51.105], ["M9", 47.090, 52.705], ["M9", 47.090, 54.305], ["M9", 47.090, 55.905], ["M9", 47.090, 57.505], ["M9", 47.090, 59.105], ["M9", 47.090, 60.705], ["M9", 47.090, 62.305], ["M9", 47.090, 63.905], ["M9", 47.090, 99.505], ["M9", 47.090, 101.105], ["M9", 47.090, 102.705], ["M9", 47.090, 104.305], ["M9", 47.090, 105.905], ["M9", 47.090, 107.505], ["M9", 47.090, 109.105], ["M9", 47.090, 110.705], ["M9", 47.090, 112.305], ["M9", 47.090, 113.905], ["M9", 47.090, 149.505], ["M9", 47.090, 151.305], ["M9", 47.090, 153.105], ["M9", 47.090, 154.905], ["M9", 47.090, 156.705], ["M9", 47.090, 158.505], ["M9", 47.090, 160.305], ["M9", 47.090, 162.105], ["M9", 47.090, 163.905], ["M9", 47.090, 199.505], ["M9", 47.090, 201.305], ["M9", 47.090, 203.105], ["M9", 47.090, 204.905], ["M9", 47.090, 206.705], ["M9", 47.090, 208.505], ["M9", 47.090, 210.305], ["M9", 47.090, 212.105], ["M9", 47.090, 213.905], ["M9", 88.444, 2.920], ["M9", 88.444, 4.751], ["M9", 88.444, 6.582], ["M9", 88.444, 8.412], ["M9", 88.444, 10.243], ["M9", 88.444, 12.074], ["M9", 88.444, 13.905], ["M9", 88.444, 49.505], ["M9", 88.444, 51.105], ["M9", 88.444, 52.705], ["M9", 88.444, 54.305], ["M9", 88.444, 55.905], ["M9", 88.444, 57.505], ["M9", 88.444, 59.105], ["M9", 88.444, 60.705], ["M9", 88.444, 62.305], ["M9", 88.444, 63.905], ["M9", 88.444, 99.505], ["M9", 88.444, 101.105], ["M9", 88.444, 102.705], ["M9", 88.444, 104.305], ["M9", 88.444, 105.905], ["M9", 88.444, 107.505], ["M9", 88.444, 109.105], ["M9", 88.444, 110.705], ["M9", 88.444, 112.305], ["M9", 88.444, 113.905], ["M9", 88.444, 149.505], ["M9", 88.444, 151.305], ["M9", 88.444, 153.105], ["M9", 88.444, 154.905], ["M9", 88.444, 156.705], ["M9", 88.444, 158.505], ["M9", 88.444, 160.305], ["M9", 88.444, 162.105], ["M9", 88.444, 163.905], ["M9", 88.444, 199.505], ["M9", 88.444, 201.305], ["M9", 88.444, 203.105], ["M9", 88.444, 204.905], ["M9", 88.444, 206.705], ["M9", 88.444, 208.505], ["M9", 88.444, 210.305], ["M9", 88.444, 212.105], ["M9", 88.444, 213.905], ["M9", 95.842, 2.920], ["M9", 95.842, 4.751], ["M9", 95.842, 6.582], ["M9", 95.842, 8.412], ["M9", 95.842, 10.243], ["M9", 95.842, 12.074], ["M9", 95.842, 13.905], ["M9", 95.842, 49.505], ["M9", 95.842, 51.105], ["M9", 95.842, 52.705], ["M9", 95.842, 54.305], ["M9", 95.842, 55.905], ["M9", 95.842, 57.505], ["M9", 95.842, 59.105], ["M9", 95.842, 60.705], ["M9", 95.842, 62.305], ["M9", 95.842, 63.905], ["M9", 95.842, 99.505], ["M9", 95.842, 101.105], ["M9", 95.842, 102.705], ["M9", 95.842, 104.305], ["M9", 95.842, 105.905], ["M9", 95.842, 107.505], ["M9", 95.842, 109.105], ["M9", 95.842, 110.705], ["M9", 95.842, 112.305], ["M9", 95.842, 113.905], ["M9", 95.842, 149.505], ["M9", 95.842, 151.305], ["M9", 95.842, 153.105], ["M9", 95.842, 154.905], ["M9", 95.842, 156.705], ["M9", 95.842, 158.505], ["M9", 95.842, 160.305], ["M9", 95.842, 162.105], ["M9", 95.842, 163.905], ["M9", 95.842, 199.505], ["M9", 95.842, 201.305], ["M9", 95.842, 203.105], ["M9", 95.842, 204.905], ["M9", 95.842, 206.705], ["M9", 95.842, 208.505], ["M9", 95.842, 210.305], ["M9", 95.842, 212.105], ["M9", 95.842, 213.905], ["M9", 136.190, 2.920], ["M9", 136.190, 4.751], ["M9", 136.190, 6.582], ["M9", 136.190, 8.412], ["M9", 136.190, 10.243], ["M9", 136.190, 12.074], ["M9", 136.190, 13.905], ["M9", 136.190, 49.505], ["M9", 136.190, 51.105], ["M9", 136.190, 52.705], ["M9", 136.190, 54.305], ["M9", 136.190, 55.905], ["M9", 136.190, 57.505], ["M9", 136.190, 59.105], ["M9", 136.190, 60.705], ["M9", 136.190, 62.305], ["M9", 136.190, 63.905], ["M9", 136.190, 99.505], ["M9", 136.190, 101.105], ["M9", 136.190, 102.705], ["M9", 136.190, 104.305], ["M9", 136.190, 105.905], ["M9", 136.190, 107.505], ["M9", 136.190, 109.105], ["M9", 136.190, 110.705], ["M9", 136.190, 112.305], ["M9", 136.190, 113.905], ["M9", 136.190, 149.505], ["M9", 136.190, 151.305], ["M9", 136.190, 153.105], ["M9", 136.190, 154.905], ["M9", 136.190, 156.705], ["M9", 136.190, 158.505], ["M9", 136.190, 160.305], ["M9", 136.190, 162.105], ["M9", 136.190, 163.905], ["M9", 136.190, 199.505], ["M9", 136.190, 201.305], ["M9", 136.190, 203.105], ["M9", 136.190, 204.905], ["M9", 136.190, 206.705], ["M9", 136.190, 208.505], ["M9", 136.190, 210.305], ["M9", 136.190, 212.105], ["M9", 136.190, 213.905], ["M9", 146.862, 2.920], ["M9", 146.862, 4.751], ["M9", 146.862, 6.582], ["M9", 146.862, 8.412], ["M9", 146.862, 10.243], ["M9", 146.862, 12.074], ["M9", 146.862, 13.905], ["M9", 146.862, 49.505], ["M9", 146.862, 51.105], ["M9", 146.862, 52.705], ["M9", 146.862, 54.305], ["M9", 146.862, 55.905], ["M9", 146.862, 57.505], ["M9", 146.862, 59.105], ["M9", 146.862, 60.705], ["M9", 146.862, 62.305], ["M9", 146.862, 63.905], ["M9", 146.862, 99.505], ["M9", 146.862, 101.105], ["M9", 146.862, 102.705], ["M9", 146.862, 104.305], ["M9", 146.862, 105.905], ["M9", 146.862, 107.505], ["M9", 146.862, 109.105], ["M9", 146.862, 110.705], ["M9", 146.862, 112.305], ["M9", 146.862, 113.905], ["M9", 146.862, 149.505], ["M9", 146.862, 151.305], ["M9", 146.862, 153.105], ["M9", 146.862, 154.905], ["M9", 146.862, 156.705], ["M9", 146.862, 158.505], ["M9", 146.862, 160.305], ["M9", 146.862, 162.105], ["M9", 146.862, 163.905], ["M9", 146.862, 199.505], ["M9", 146.862, 201.305], ["M9", 146.862, 203.105], ["M9", 146.862, 204.905], ["M9", 146.862, 206.705], ["M9", 146.862, 208.505], ["M9", 146.862, 210.305], ["M9", 146.862, 212.105], ["M9", 146.862, 213.905], ["M9", 187.231, 2.920], ["M9", 187.231, 4.751], ["M9", 187.231, 6.582], ["M9", 187.231, 8.412], ["M9", 187.231, 10.243], ["M9", 187.231, 12.074], ["M9", 187.231, 13.905], ["M9", 187.231, 49.505], ["M9", 187.231, 51.105], ["M9", 187.231, 52.705], ["M9", 187.231, 54.305], ["M9", 187.231, 55.905], ["M9", 187.231, 57.505], ["M9", 187.231, 59.105], ["M9", 187.231, 60.705], ["M9", 187.231, 62.305], ["M9", 187.231, 63.905], ["M9", 187.231, 99.505], ["M9", 187.231, 101.105], ["M9", 187.231, 102.705], ["M9", 187.231, 104.305], ["M9", 187.231, 105.905], ["M9", 187.231, 107.505], ["M9", 187.231, 109.105], ["M9", 187.231, 110.705], ["M9", 187.231, 112.305], ["M9", 187.231, 113.905], ["M9", 187.231, 149.505], ["M9", 187.231, 151.305], ["M9", 187.231, 153.105], ["M9", 187.231, 154.905], ["M9", 187.231, 156.705], ["M9", 187.231, 158.505], ["M9", 187.231, 160.305], ["M9", 187.231, 162.105], ["M9", 187.231, 163.905], ["M9", 187.231, 199.505], ["M9", 187.231, 201.305], ["M9", 187.231, 203.105], ["M9", 187.231, 204.905], ["M9", 187.231, 206.705], ["M9", 187.231, 208.505], ["M9", 187.231, 210.305], ["M9", 187.231, 212.105], ["M9", 187.231, 213.905], ["M9", 197.899, 2.920], ["M9", 197.899, 4.751], ["M9", 197.899, 6.582], ["M9", 197.899, 8.412], ["M9", 197.899, 10.243], ["M9", 197.899, 12.074], ["M9", 197.899, 13.905], ["M9", 197.899, 49.505], ["M9", 197.899, 51.105], ["M9", 197.899, 52.705], ["M9", 197.899, 54.305], ["M9", 197.899, 55.905], ["M9", 197.899, 57.505], ["M9", 197.899, 59.105], ["M9", 197.899, 60.705], ["M9", 197.899, 62.305], ["M9", 197.899, 63.905], ["M9", 197.899, 99.505], ["M9", 197.899, 101.105], ["M9", 197.899, 102.705], ["M9", 197.899, 104.305], ["M9", 197.899, 105.905], ["M9", 197.899, 107.505], ["M9", 197.899, 109.105], ["M9", 197.899, 110.705], ["M9", 197.899, 112.305], ["M9", 197.899, 113.905], ["M9", 197.899, 149.505], ["M9", 197.899, 151.305], ["M9", 197.899, 153.105], ["M9", 197.899, 154.905], ["M9", 197.899, 156.705], ["M9", 197.899, 158.505], ["M9", 197.899, 160.305], ["M9", 197.899, 162.105], ["M9", 197.899, 163.905], ["M9", 197.899, 199.505], ["M9", 197.899, 201.305], ["M9", 197.899, 203.105], ["M9", 197.899, 204.905], ["M9", 197.899, 206.705], ["M9", 197.899, 208.505], ["M9", 197.899, 210.305], ["M9", 197.899, 212.105], ["M9", 197.899, 213.905], ["M9", 238.240, 2.920], ["M9", 238.240, 4.751], ["M9", 238.240, 6.582], ["M9", 238.240, 8.412], ["M9", 238.240, 10.243], ["M9", 238.240, 12.074], ["M9", 238.240, 13.905], ["M9", 238.240, 49.505], ["M9", 238.240, 51.105], ["M9", 238.240, 52.705], ["M9", 238.240, 54.305], ["M9", 238.240, 55.905], ["M9", 238.240, 57.505], ["M9", 238.240, 59.105], ["M9", 238.240, 60.705], ["M9", 238.240, 62.305], ["M9", 238.240, 63.905], ["M9", 238.240, 99.505], ["M9", 238.240, 101.105], ["M9", 238.240, 102.705], ["M9", 238.240, 104.305], ["M9", 238.240, 105.905], ["M9", 238.240, 107.505], ["M9", 238.240, 109.105], ["M9", 238.240, 110.705], ["M9", 238.240, 112.305], ["M9", 238.240, 113.905], ["M9", 238.240, 149.505], ["M9", 238.240, 151.305], ["M9", 238.240, 153.105], ["M9", 238.240, 154.905], ["M9", 238.240, 156.705], ["M9", 238.240, 158.505], ["M9", 238.240, 160.305], ["M9", 238.240, 162.105], ["M9", 238.240, 163.905], ["M9", 238.240, 199.505], ["M9", 238.240, 201.305], ["M9", 238.240, 203.105], ["M9", 238.240, 204.905], ["M9", 238.240, 206.705], ["M9", 238.240, 208.505], ["M9", 238.240, 210.305], ["M9", 238.240, 212.105], ["M9", 238.240, 213.905], ["M9", 245.638, 2.920], ["M9", 245.638, 4.751], ["M9", 245.638, 6.582], ["M9", 245.638, 8.412], ["M9", 245.638, 10.243], ["M9", 245.638, 12.074], ["M9", 245.638, 13.905], ["M9", 245.638, 49.505], ["M9", 245.638, 51.105], ["M9", 245.638, 52.705], ["M9", 245.638, 54.305], ["M9", 245.638, 55.905], ["M9", 245.638, 57.505], ["M9", 245.638, 59.105], ["M9", 245.638, 60.705], ["M9", 245.638, 62.305], ["M9", 245.638, 63.905], ["M9", 245.638, 99.505], ["M9", 245.638, 101.105], ["M9", 245.638, 102.705], ["M9", 245.638, 104.305], ["M9", 245.638, 105.905], ["M9", 245.638, 107.505], ["M9", 245.638, 109.105], ["M9", 245.638, 110.705], ["M9", 245.638, 112.305], ["M9", 245.638, 113.905], ["M9", 245.638, 149.505], ["M9", 245.638, 151.305], ["M9", 245.638, 153.105], ["M9", 245.638, 154.905], ["M9", 245.638, 156.705], ["M9", 245.638, 158.505], ["M9", 245.638, 160.305], ["M9", 245.638, 162.105], ["M9", 245.638, 163.905], ["M9", 245.638, 199.505], ["M9", 245.638, 201.305], ["M9", 245.638, 203.105], ["M9", 245.638, 204.905], ["M9", 245.638, 206.705], ["M9", 245.638, 208.505], ["M9", 245.638, 210.305], ["M9", 245.638, 212.105], ["M9", 245.638, 213.905], ["M9", 287.002, 2.920], ["M9", 287.002, 4.751], ["M9", 287.002, 6.582], ["M9", 287.002, 8.412], ["M9", 287.002, 10.243], ["M9", 287.002, 12.074], ["M9", 287.002, 13.905], ["M9", 287.002, 49.505], ["M9", 287.002, 51.105], ["M9", 287.002, 52.705], ["M9", 287.002, 54.305], ["M9", 287.002, 55.905], ["M9", 287.002, 57.505], ["M9", 287.002, 59.105], ["M9", 287.002, 60.705], ["M9", 287.002, 62.305], ["M9", 287.002, 63.905], ["M9", 287.002, 99.505], ["M9", 287.002, 101.105], ["M9", 287.002, 102.705], ["M9", 287.002, 104.305], ["M9", 287.002, 105.905], ["M9", 287.002, 107.505], ["M9", 287.002, 109.105], ["M9", 287.002, 110.705], ["M9", 287.002, 112.305], ["M9", 287.002, 113.905], ["M9", 287.002, 149.505], ["M9", 287.002, 151.305], ["M9", 287.002, 153.105], ["M9", 287.002, 154.905], ["M9", 287.002, 156.705], ["M9", 287.002, 158.505], ["M9", 287.002, 160.305], ["M9", 287.002, 162.105], ["M9", 287.002, 163.905], ["M9", 287.002, 199.505], ["M9", 287.002, 201.305], ["M9", 287.002, 203.105], ["M9", 287.002, 204.905], ["M9", 287.002, 206.705], ["M9", 287.002, 208.505], ["M9", 287.002, 210.305], ["M9", 287.002, 212.105], ["M9", 287.002, 213.905], ["M9", 294.400, 2.920], ["M9", 294.400, 4.751], ["M9", 294.400, 6.582], ["M9", 294.400, 8.412], ["M9", 294.400, 10.243], ["M9", 294.400, 12.074], ["M9", 294.400, 13.905], ["M9", 294.400, 49.505], ["M9", 294.400, 51.105], ["M9", 294.400, 52.705], ["M9", 294.400, 54.305], ["M9", 294.400, 55.905], ["M9", 294.400, 57.505], ["M9", 294.400, 59.105], ["M9", 294.400, 60.705], ["M9", 294.400, 62.305], ["M9", 294.400, 63.905], ["M9", 294.400, 99.505], ["M9", 294.400, 101.105], ["M9", 294.400, 102.705], ["M9", 294.400, 104.305], ["M9", 294.400, 105.905], ["M9", 294.400, 107.505], ["M9", 294.400, 109.105], ["M9", 294.400, 110.705], ["M9", 294.400, 112.305], ["M9", 294.400, 113.905], ["M9", 294.400, 149.505], ["M9", 294.400, 151.305], ["M9", 294.400, 153.105], ["M9", 294.400, 154.905], ["M9", 294.400, 156.705], ["M9", 294.400, 158.505], ["M9", 294.400, 160.305], ["M9", 294.400, 162.105], ["M9", 294.400, 163.905], ["M9", 294.400, 199.505], ["M9", 294.400, 201.305], ["M9", 294.400, 203.105], ["M9", 294.400, 204.905], ["M9", 294.400, 206.705], ["M9", 294.400, 208.505], ["M9", 294.400, 210.305], ["M9", 294.400, 212.105], ["M9", 294.400, 213.905], ["M9", 337.256, 2.920], ["M9", 337.256, 4.751], ["M9", 337.256, 6.582], ["M9", 337.256, 8.412], ["M9", 337.256, 10.243], ["M9", 337.256, 12.074], ["M9", 337.256, 13.905], ["M9", 337.256, 49.505], ["M9", 337.256, 51.105], ["M9", 337.256, 52.705], ["M9", 337.256, 54.305], ["M9", 337.256, 55.905], ["M9", 337.256, 57.505], ["M9", 337.256, 59.105], ["M9", 337.256, 60.705], ["M9", 337.256, 62.305], ["M9", 337.256, 63.905], ["M9", 337.256, 99.505], ["M9", 337.256, 101.105], ["M9", 337.256, 102.705], ["M9", 337.256, 104.305], ["M9", 337.256, 105.905], ["M9", 337.256, 107.505], ["M9", 337.256, 109.105], ["M9", 337.256, 110.705], ["M9", 337.256, 112.305], ["M9", 337.256, 113.905], ["M9", 337.256, 149.505], ["M9", 337.256, 151.305], ["M9", 337.256, 153.105], ["M9", 337.256, 154.905], ["M9", 337.256, 156.705], ["M9", 337.256, 158.505], ["M9", 337.256, 160.305], ["M9", 337.256, 162.105], ["M9", 337.256, 163.905], ["M9", 337.256, 199.505], ["M9", 337.256, 201.305], ["M9", 337.256, 203.105], ["M9", 337.256, 204.905], ["M9", 337.256, 206.705], ["M9", 337.256, 208.505], ["M9", 337.256, 210.305], ["M9", 337.256, 212.105], ["M9", 337.256, 213.905]]
