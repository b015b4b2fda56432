# Feed points with both bump grids 0 um east and 25 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 36.902, 24.505], ["M9", 36.902, 26.105], ["M9", 36.902, 27.705], ["M9", 36.902, 29.305], ["M9", 36.902, 30.905], ["M9", 36.902, 32.505], ["M9", 36.902, 34.105], ["M9", 36.902, 35.705], ["M9", 36.902, 37.305], ["M9", 36.902, 38.905], ["M9", 36.902, 74.505], ["M9", 36.902, 76.105], ["M9", 36.902, 77.705], ["M9", 36.902, 79.305], ["M9", 36.902, 80.905], ["M9", 36.902, 82.505], ["M9", 36.902, 84.105], ["M9", 36.902, 85.705], ["M9", 36.902, 87.305], ["M9", 36.902, 88.905], ["M9", 36.902, 124.505], ["M9", 36.902, 126.305], ["M9", 36.902, 128.105], ["M9", 36.902, 129.905], ["M9", 36.902, 131.705], ["M9", 36.902, 133.505], ["M9", 36.902, 135.305], ["M9", 36.902, 137.105], ["M9", 36.902, 138.905], ["M9", 36.902, 174.505], ["M9", 36.902, 176.305], ["M9", 36.902, 178.105], ["M9", 36.902, 179.905], ["M9", 36.902, 181.705], ["M9", 36.902, 183.505], ["M9", 36.902, 185.305], ["M9", 36.902, 187.105], ["M9", 36.902, 188.905], ["M9", 36.902, 224.505], ["M9", 36.902, 226.336], ["M9", 36.902, 228.167], ["M9", 36.902, 229.998], ["M9", 36.902, 231.828], ["M9", 36.902, 233.659], ["M9", 36.902, 235.490], ["M9", 44.290, 24.505], ["M9", 44.290, 26.105], ["M9", 44.290, 27.705], ["M9", 44.290, 29.305], ["M9", 44.290, 30.905], ["M9", 44.290, 32.505], ["M9", 44.290, 34.105], ["M9", 44.290, 35.705], ["M9", 44.290, 37.305], ["M9", 44.290, 38.905], ["M9", 44.290, 74.505], ["M9", 44.290, 76.105], ["M9", 44.290, 77.705], ["M9", 44.290, 79.305], ["M9", 44.290, 80.905], ["M9", 44.290, 82.505], ["M9", 44.290, 84.105], ["M9", 44.290, 85.705], ["M9", 44.290, 87.305], ["M9", 44.290, 88.905], ["M9", 44.290, 124.505], ["M9", 44.290, 126.305], ["M9", 44.290, 128.105], ["M9", 44.290, 129.905], ["M9", 44.290, 131.705], ["M9", 44.290, 133.505], ["M9", 44.290, 135.305], ["M9", 44.290, 137.105], ["M9", 44.290, 138.905], ["M9", 44.290, 174.505], ["M9", 44.290, 176.305], ["M9", 44.290, 178.105], ["M9", 44.290, 179.905], ["M9", 44.290, 181.705], ["M9", 44.290, 183.505], ["M9", 44.290, 185.305], ["M9", 44.290, 187.105], ["M9", 44.290, 188.905], ["M9", 44.290, 224.505], ["M9", 44.290, 226.336], ["M9", 44.290, 228.167], ["M9", 44.290, 229.998], ["M9", 44.290, 231.828], ["M9", 44.290, 233.659], ["M9", 44.290, 235.490], ["M9", 85.644, 24.505], ["M9", 85.644, 26.105], ["M9", 85.644, 27.705], ["M9", 85.644, 29.305], ["M9", 85.644, 30.905], ["M9", 85.644, 32.505], ["M9", 85.644, 34.105], ["M9", 85.644, 35.705], ["M9", 85.644, 37.305], ["M9", 85.644, 38.905], ["M9", 85.644, 74.505], ["M9", 85.644, 76.105], ["M9", 85.644, 77.705], ["M9", 85.644, 79.305], ["M9", 85.644, 80.905], ["M9", 85.644, 82.505], ["M9", 85.644, 84.105], ["M9", 85.644, 85.705], ["M9", 85.644, 87.305], ["M9", 85.644, 88.905], ["M9", 85.644, 124.505], ["M9", 85.644, 126.305], ["M9", 85.644, 128.105], ["M9", 85.644, 129.905], ["M9", 85.644, 131.705], ["M9", 85.644, 133.505], ["M9", 85.644, 135.305], ["M9", 85.644, 137.105], ["M9", 85.644, 138.905], ["M9", 85.644, 174.505], ["M9", 85.644, 176.305], ["M9", 85.644, 178.105], ["M9", 85.644, 179.905], ["M9", 85.644, 181.705], ["M9", 85.644, 183.505], ["M9", 85.644, 185.305], ["M9", 85.644, 187.105], ["M9", 85.644, 188.905], ["M9", 85.644, 224.505], ["M9", 85.644, 226.336], ["M9", 85.644, 228.167], ["M9", 85.644, 229.998], ["M9", 85.644, 231.828], ["M9", 85.644, 233.659], ["M9", 85.644, 235.490], ["M9", 93.042, 24.505], ["M9", 93.042, 26.105], ["M9", 93.042, 27.705], ["M9", 93.042, 29.305], ["M9", 93.042, 30.905], ["M9", 93.042, 32.505], ["M9", 93.042, 34.105], ["M9", 93.042, 35.705], ["M9", 93.042, 37.305], ["M9", 93.042, 38.905], ["M9", 93.042, 74.505], ["M9", 93.042, 76.105], ["M9", 93.042, 77.705], ["M9", 93.042, 79.305], ["M9", 93.042, 80.905], ["M9", 93.042, 82.505], ["M9", 93.042, 84.105], ["M9", 93.042, 85.705], ["M9", 93.042, 87.305], ["M9", 93.042, 88.905], ["M9", 93.042, 124.505], ["M9", 93.042, 126.305], ["M9", 93.042, 128.105], ["M9", 93.042, 129.905], ["M9", 93.042, 131.705], ["M9", 93.042, 133.505], ["M9", 93.042, 135.305], ["M9", 93.042, 137.105], ["M9", 93.042, 138.905], ["M9", 93.042, 174.505], ["M9", 93.042, 176.305], ["M9", 93.042, 178.105], ["M9", 93.042, 179.905], ["M9", 93.042, 181.705], ["M9", 93.042, 183.505], ["M9", 93.042, 185.305], ["M9", 93.042, 187.105], ["M9", 93.042, 188.905], ["M9", 93.042, 224.505], ["M9", 93.042, 226.336], ["M9", 93.042, 228.167], ["M9", 93.042, 229.998], ["M9", 93.042, 231.828], ["M9", 93.042, 233.659], ["M9", 93.042, 235.490], ["M9", 97.956, 36.610], ["M9", 97.956, 37.024], ["M9", 97.956, 37.437], ["M9", 97.956, 37.851], ["M9", 97.956, 38.264], ["M9", 97.956, 38.678], ["M9", 97.956, 39.091], ["M9", 97.956, 39.505], ["M9", 97.956, 73.905], ["M9", 97.956, 74.316], ["M9", 97.956, 74.726], ["M9", 97.956, 75.137], ["M9", 97.956, 75.547], ["M9", 97.956, 75.958], ["M9", 97.956, 76.368], ["M9", 97.956, 76.779], ["M9", 97.956, 77.189], ["M9", 97.956, 77.600], ["M9", 97.956, 78.010], ["M9", 97.956, 78.421], ["M9", 97.956, 78.831], ["M9", 97.956, 79.242], ["M9", 97.956, 79.652], ["M9", 97.956, 80.063], ["M9", 97.956, 80.473], ["M9", 97.956, 80.884], ["M9", 97.956, 81.294], ["M9", 97.956, 81.705], ["M9", 97.956, 82.116], ["M9", 97.956, 82.526], ["M9", 97.956, 82.937], ["M9", 97.956, 83.347], ["M9", 97.956, 83.758], ["M9", 97.956, 84.168], ["M9", 97.956, 84.579], ["M9", 97.956, 84.989], ["M9", 97.956, 85.400], ["M9", 97.956, 85.810], ["M9", 97.956, 86.221], ["M9", 97.956, 86.631], ["M9", 97.956, 87.042], ["M9", 97.956, 87.452], ["M9", 97.956, 87.863], ["M9", 97.956, 88.273], ["M9", 97.956, 88.684], ["M9", 97.956, 89.094], ["M9", 97.956, 89.505], ["M9", 97.956, 123.905], ["M9", 97.956, 124.305], ["M9", 97.956, 124.705], ["M9", 97.956, 125.105], ["M9", 97.956, 125.505], ["M9", 97.956, 125.905], ["M9", 97.956, 126.305], ["M9", 97.956, 126.705], ["M9", 97.956, 127.105], ["M9", 97.956, 127.505], ["M9", 97.956, 127.905], ["M9", 97.956, 128.305], ["M9", 97.956, 128.705], ["M9", 97.956, 129.105], ["M9", 97.956, 129.505], ["M9", 97.956, 129.905], ["M9", 97.956, 130.305], ["M9", 97.956, 130.705], ["M9", 97.956, 131.105], ["M9", 97.956, 131.505], ["M9", 97.956, 131.905], ["M9", 97.956, 132.305], ["M9", 97.956, 132.705], ["M9", 97.956, 133.105], ["M9", 97.956, 133.505], ["M9", 97.956, 133.905], ["M9", 97.956, 134.305], ["M9", 97.956, 134.705], ["M9", 97.956, 135.105], ["M9", 97.956, 135.505], ["M9", 97.956, 135.905], ["M9", 97.956, 136.305], ["M9", 97.956, 136.705], ["M9", 97.956, 137.105], ["M9", 97.956, 137.505], ["M9", 97.956, 137.905], ["M9", 97.956, 138.305], ["M9", 97.956, 138.705], ["M9", 97.956, 139.105], ["M9", 97.956, 139.505], ["M9", 97.956, 173.905], ["M9", 97.956, 174.305], ["M9", 97.956, 174.705], ["M9", 97.956, 175.105], ["M9", 97.956, 175.505], ["M9", 97.956, 175.905], ["M9", 97.956, 176.305], ["M9", 97.956, 176.705], ["M9", 97.956, 177.105], ["M9", 97.956, 177.505], ["M9", 97.956, 177.905], ["M9", 97.956, 178.305], ["M9", 97.956, 178.705], ["M9", 97.956, 179.105], ["M9", 97.956, 179.505], ["M9", 97.956, 179.905], ["M9", 97.956, 180.305], ["M9", 97.956, 180.705], ["M9", 97.956, 181.105], ["M9", 97.956, 181.505], ["M9", 97.956, 181.905], ["M9", 97.956, 182.305], ["M9", 97.956, 182.705], ["M9", 97.956, 183.105], ["M9", 97.956, 183.505], ["M9", 97.956, 183.905], ["M9", 97.956, 184.305], ["M9", 97.956, 184.705], ["M9", 97.956, 185.105], ["M9", 97.956, 185.505], ["M9", 97.956, 185.905], ["M9", 97.956, 186.305], ["M9", 97.956, 186.705], ["M9", 97.956, 187.105], ["M9", 97.956, 187.505], ["M9", 97.956, 187.905], ["M9", 97.956, 188.305], ["M9", 97.956, 188.705], ["M9", 97.956, 189.105], ["M9", 97.956, 189.505], ["M9", 133.390, 24.505], ["M9", 133.390, 26.105], ["M9", 133.390, 27.705], ["M9", 133.390, 29.305], ["M9", 133.390, 30.905], ["M9", 133.390, 32.505], ["M9", 133.390, 34.105], ["M9", 133.390, 35.705], ["M9", 133.390, 37.305], ["M9", 133.390, 38.905], ["M9", 133.390, 74.505], ["M9", 133.390, 76.105], ["M9", 133.390, 77.705], ["M9", 133.390, 79.305], ["M9", 133.390, 80.905], ["M9", 133.390, 82.505], ["M9", 133.390, 84.105], ["M9", 133.390, 85.705], ["M9", 133.390, 87.305], ["M9", 133.390, 88.905], ["M9", 133.390, 124.505], ["M9", 133.390, 126.305], ["M9", 133.390, 128.105], ["M9", 133.390, 129.905], ["M9", 133.390, 131.705], ["M9", 133.390, 133.505], ["M9", 133.390, 135.305], ["M9", 133.390, 137.105], ["M9", 133.390, 138.905], ["M9", 133.390, 174.505], ["M9", 133.390, 176.305], ["M9", 133.390, 178.105], ["M9", 133.390, 179.905], ["M9", 133.390, 181.705], ["M9", 133.390, 183.505], ["M9", 133.390, 185.305], ["M9", 133.390, 187.105], ["M9", 133.390, 188.905], ["M9", 133.390, 224.505], ["M9", 133.390, 226.336], ["M9", 133.390, 228.167], ["M9", 133.390, 229.998], ["M9", 133.390, 231.828], ["M9", 133.390, 233.659], ["M9", 133.390, 235.490], ["M9", 144.062, 24.505], ["M9", 144.062, 26.105], ["M9", 144.062, 27.705], ["M9", 144.062, 29.305], ["M9", 144.062, 30.905], ["M9", 144.062, 32.505], ["M9", 144.062, 34.105], ["M9", 144.062, 35.705], ["M9", 144.062, 37.305], ["M9", 144.062, 38.905], ["M9", 144.062, 74.505], ["M9", 144.062, 76.105], ["M9", 144.062, 77.705], ["M9", 144.062, 79.305], ["M9", 144.062, 80.905], ["M9", 144.062, 82.505], ["M9", 144.062, 84.105], ["M9", 144.062, 85.705], ["M9", 144.062, 87.305], ["M9", 144.062, 88.905], ["M9", 144.062, 124.505], ["M9", 144.062, 126.305], ["M9", 144.062, 128.105], ["M9", 144.062, 129.905], ["M9", 144.062, 131.705], ["M9", 144.062, 133.505], ["M9", 144.062, 135.305], ["M9", 144.062, 137.105], ["M9", 144.062, 138.905], ["M9", 144.062, 174.505], ["M9", 144.062, 176.305], ["M9", 144.062, 178.105], ["M9", 144.062, 179.905], ["M9", 144.062, 181.705], ["M9", 144.062, 183.505], ["M9", 144.062, 185.305], ["M9", 144.062, 187.105], ["M9", 144.062, 188.905], ["M9", 144.062, 224.505], ["M9", 144.062, 226.336], ["M9", 144.062, 228.167], ["M9", 144.062, 229.998], ["M9", 144.062, 231.828], ["M9", 144.062, 233.659], ["M9", 144.062, 235.490], ["M9", 184.431, 24.505], ["M9", 184.431, 26.105], ["M9", 184.431, 27.705], ["M9", 184.431, 29.305], ["M9", 184.431, 30.905], ["M9", 184.431, 32.505], ["M9", 184.431, 34.105], ["M9", 184.431, 35.705], ["M9", 184.431, 37.305], ["M9", 184.431, 38.905], ["M9", 184.431, 74.505], ["M9", 184.431, 76.105], ["M9", 184.431, 77.705], ["M9", 184.431, 79.305], ["M9", 184.431, 80.905], ["M9", 184.431, 82.505], ["M9", 184.431, 84.105], ["M9", 184.431, 85.705], ["M9", 184.431, 87.305], ["M9", 184.431, 88.905], ["M9", 184.431, 124.505], ["M9", 184.431, 126.305], ["M9", 184.431, 128.105], ["M9", 184.431, 129.905], ["M9", 184.431, 131.705], ["M9", 184.431, 133.505], ["M9", 184.431, 135.305], ["M9", 184.431, 137.105], ["M9", 184.431, 138.905], ["M9", 184.431, 174.505], ["M9", 184.431, 176.305], ["M9", 184.431, 178.105], ["M9", 184.431, 179.905], ["M9", 184.431, 181.705], ["M9", 184.431, 183.505], ["M9", 184.431, 185.305], ["M9", 184.431, 187.105], ["M9", 184.431, 188.905], ["M9", 184.431, 224.505], ["M9", 184.431, 226.336], ["M9", 184.431, 228.167], ["M9", 184.431, 229.998], ["M9", 184.431, 231.828], ["M9", 184.431, 233.659], ["M9", 184.431, 235.490], ["M9", 195.099, 24.505], ["M9", 195.099, 26.105], ["M9", 195.099, 27.705], ["M9", 195.099, 29.305], ["M9", 195.099, 30.905], ["M9", 195.099, 32.505], ["M9", 195.099, 34.105], ["M9", 195.099, 35.705], ["M9", 195.099, 37.305], ["M9", 195.099, 38.905], ["M9", 195.099, 74.505], ["M9", 195.099, 76.105], ["M9", 195.099, 77.705], ["M9", 195.099, 79.305], ["M9", 195.099, 80.905], ["M9", 195.099, 82.505], ["M9", 195.099, 84.105], ["M9", 195.099, 85.705], ["M9", 195.099, 87.305], ["M9", 195.099, 88.905], ["M9", 195.099, 124.505], ["M9", 195.099, 126.305], ["M9", 195.099, 128.105], ["M9", 195.099, 129.905], ["M9", 195.099, 131.705], ["M9", 195.099, 133.505], ["M9", 195.099, 135.305], ["M9", 195.099, 137.105], ["M9", 195.099, 138.905], ["M9", 195.099, 174.505], ["M9", 195.099, 176.305], ["M9", 195.099, 178.105], ["M9", 195.099, 179.905], ["M9", 195.099, 181.705], ["M9", 195.099, 183.505], ["M9", 195.099, 185.305], ["M9", 195.099, 187.105], ["M9", 195.099, 188.905], ["M9", 195.099, 224.505], ["M9", 195.099, 226.336], ["M9", 195.099, 228.167], ["M9", 195.099, 229.998], ["M9", 195.099, 231.828], ["M9", 195.099, 233.659], ["M9", 195.099, 235.490], ["M9", 235.440, 24.505], ["M9", 235.440, 26.105], ["M9", 235.440, 27.705], ["M9", 235.440, 29.305], ["M9", 235.440, 30.905], ["M9", 235.440, 32.505], ["M9", 235.440, 34.105], ["M9", 235.440, 35.705], ["M9", 235.440, 37.305], ["M9", 235.440, 38.905], ["M9", 235.440, 74.505], ["M9", 235.440, 76.105], ["M9", 235.440, 77.705], ["M9", 235.440, 79.305], ["M9", 235.440, 80.905], ["M9", 235.440, 82.505], ["M9", 235.440, 84.105], ["M9", 235.440, 85.705], ["M9", 235.440, 87.305], ["M9", 235.440, 88.905], ["M9", 235.440, 124.505], ["M9", 235.440, 126.305], ["M9", 235.440, 128.105], ["M9", 235.440, 129.905], ["M9", 235.440, 131.705], ["M9", 235.440, 133.505], ["M9", 235.440, 135.305], ["M9", 235.440, 137.105], ["M9", 235.440, 138.905], ["M9", 235.440, 174.505], ["M9", 235.440, 176.305], ["M9", 235.440, 178.105], ["M9", 235.440, 179.905], ["M9", 235.440, 181.705], ["M9", 235.440, 183.505], ["M9", 235.440, 185.305], ["M9", 235.440, 187.105], ["M9", 235.440, 188.905], ["M9", 235.440, 224.505], ["M9", 235.440, 226.336], ["M9", 235.440, 228.167], ["M9", 235.440, 229.998], ["M9", 235.440, 231.828], ["M9", 235.440, 233.659], ["M9", 235.440, 235.490], ["M9", 240.356, 36.610], ["M9", 240.356, 37.024], ["M9", 240.356, 37.437], ["M9", 240.356, 37.851], ["M9", 240.356, 38.264], ["M9", 240.356, 38.678], ["M9", 240.356, 39.091], ["M9", 240.356, 39.505], ["M9", 240.356, 73.905], ["M9", 240.356, 74.316], ["M9", 240.356, 74.726], ["M9", 240.356, 75.137], ["M9", 240.356, 75.547], ["M9", 240.356, 75.958], ["M9", 240.356, 76.368], ["M9", 240.356, 76.779], ["M9", 240.356, 77.189], ["M9", 240.356, 77.600], ["M9", 240.356, 78.010], ["M9", 240.356, 78.421], ["M9", 240.356, 78.831], ["M9", 240.356, 79.242], ["M9", 240.356, 79.652], ["M9", 240.356, 80.063], ["M9", 240.356, 80.473], ["M9", 240.356, 80.884], ["M9", 240.356, 81.294], ["M9", 240.356, 81.705], ["M9", 240.356, 82.116], ["M9", 240.356, 82.526], ["M9", 240.356, 82.937], ["M9", 240.356, 83.347], ["M9", 240.356, 83.758], ["M9", 240.356, 84.168], ["M9", 240.356, 84.579], ["M9", 240.356, 84.989], ["M9", 240.356, 85.400], ["M9", 240.356, 85.810], ["M9", 240.356, 86.221], ["M9", 240.356, 86.631], ["M9", 240.356, 87.042], ["M9", 240.356, 87.452], ["M9", 240.356, 87.863], ["M9", 240.356, 88.273], ["M9", 240.356, 88.684], ["M9", 240.356, 89.094], ["M9", 240.356, 89.505], ["M9", 240.356, 123.905], ["M9", 240.356, 124.305], ["M9", 240.356, 124.705], ["M9", 240.356, 125.105], ["M9", 240.356, 125.505], ["M9", 240.356, 125.905], ["M9", 240.356, 126.305], ["M9", 240.356, 126.705], ["M9", 240.356, 127.105], ["M9", 240.356, 127.505], ["M9", 240.356, 127.905], ["M9", 240.356, 128.305], ["M9", 240.356, 128.705], ["M9", 240.356, 129.105], ["M9", 240.356, 129.505], ["M9", 240.356, 129.905], ["M9", 240.356, 130.305], ["M9", 240.356, 130.705], ["M9", 240.356, 131.105], ["M9", 240.356, 131.505], ["M9", 240.356, 131.905], ["M9", 240.356, 132.305], ["M9", 240.356, 132.705], ["M9", 240.356, 133.105], ["M9", 240.356, 133.505], ["M9", 240.356, 133.905], ["M9", 240.356, 134.305], ["M9", 240.356, 134.705], ["M9", 240.356, 135.105], ["M9", 240.356, 135.505], ["M9", 240.356, 135.905], ["M9", 240.356, 136.305], ["M9", 240.356, 136.705], ["M9", 240.356, 137.105], ["M9", 240.356, 137.505], ["M9", 240.356, 137.905], ["M9", 240.356, 138.305], ["M9", 240.356, 138.705], ["M9", 240.356, 139.105], ["M9", 240.356, 139.505], ["M9", 240.356, 173.905], ["M9", 240.356, 174.305], ["M9", 240.356, 174.705], ["M9", 240.356, 175.105], ["M9", 240.356, 175.505], ["M9", 240.356, 175.905], ["M9", 240.356, 176.305], ["M9", 240.356, 176.705], ["M9", 240.356, 177.105], ["M9", 240.356, 177.505], ["M9", 240.356, 177.905], ["M9", 240.356, 178.305], ["M9", 240.356, 178.705], ["M9", 240.356, 179.105], ["M9", 240.356, 179.505], ["M9", 240.356, 179.905], ["M9", 240.356, 180.305], ["M9", 240.356, 180.705], ["M9", 240.356, 181.105], ["M9", 240.356, 181.505], ["M9", 240.356, 181.905], ["M9", 240.356, 182.305], ["M9", 240.356, 182.705], ["M9", 240.356, 183.105], ["M9", 240.356, 183.505], ["M9", 240.356, 183.905], ["M9", 240.356, 184.305], ["M9", 240.356, 184.705], ["M9", 240.356, 185.105], ["M9", 240.356, 185.505], ["M9", 240.356, 185.905], ["M9", 240.356, 186.305], ["M9", 240.356, 186.705], ["M9", 240.356, 187.105], ["M9", 240.356, 187.505], ["M9", 240.356, 187.905], ["M9", 240.356, 188.305], ["M9", 240.356, 188.705], ["M9", 240.356, 189.105], ["M9", 240.356, 189.505], ["M9", 242.838, 24.505], ["M9", 242.838, 26.105], ["M9", 242.838, 27.705], ["M9", 242.838, 29.305], ["M9", 242.838, 30.905], ["M9", 242.838, 32.505], ["M9", 242.838, 34.105], ["M9", 242.838, 35.705], ["M9", 242.838, 37.305], ["M9", 242.838, 38.905], ["M9", 242.838, 74.505], ["M9", 242.838, 76.105], ["M9", 242.838, 77.705], ["M9", 242.838, 79.305], ["M9", 242.838, 80.905], ["M9", 242.838, 82.505], ["M9", 242.838, 84.105], ["M9", 242.838, 85.705], ["M9", 242.838, 87.305], ["M9", 242.838, 88.905], ["M9", 242.838, 124.505], ["M9", 242.838, 126.305], ["M9", 242.838, 128.105], ["M9", 242.838, 129.905], ["M9", 242.838, 131.705], ["M9", 242.838, 133.505], ["M9", 242.838, 135.305], ["M9", 242.838, 137.105], ["M9", 242.838, 138.905], ["M9", 242.838, 174.505], ["M9", 242.838, 176.305], ["M9", 242.838, 178.105], ["M9", 242.838, 179.905], ["M9", 242.838, 181.705], ["M9", 242.838, 183.505], ["M9", 242.838, 185.305], ["M9", 242.838, 187.105], ["M9", 242.838, 188.905], ["M9", 242.838, 224.505], ["M9", 242.838, 226.336], ["M9", 242.838, 228.167], ["M9", 242.838, 229.998], ["M9", 242.838, 231.828], ["M9", 242.838, 233.659], ["M9", 242.838, 235.490], ["M9", 284.202, 24.505], ["M9", 284.202, 26.105], ["M9", 284.202, 27.705], ["M9", 284.202, 29.305], ["M9", 284.202, 30.905], ["M9", 284.202, 32.505], ["M9", 284.202, 34.105], ["M9", 284.202, 35.705], ["M9", 284.202, 37.305], ["M9", 284.202, 38.905], ["M9", 284.202, 74.505], ["M9", 284.202, 76.105], ["M9", 284.202, 77.705], ["M9", 284.202, 79.305], ["M9", 284.202, 80.905], ["M9", 284.202, 82.505], ["M9", 284.202, 84.105], ["M9", 284.202, 85.705], ["M9", 284.202, 87.305], ["M9", 284.202, 88.905], ["M9", 284.202, 124.505], ["M9", 284.202, 126.305], ["M9", 284.202, 128.105], ["M9", 284.202, 129.905], ["M9", 284.202, 131.705], ["M9", 284.202, 133.505], ["M9", 284.202, 135.305], ["M9", 284.202, 137.105], ["M9", 284.202, 138.905], ["M9", 284.202, 174.505], ["M9", 284.202, 176.305], ["M9", 284.202, 178.105], ["M9", 284.202, 179.905], ["M9", 284.202, 181.705], ["M9", 284.202, 183.505], ["M9", 284.202, 185.305], ["M9", 284.202, 187.105], ["M9", 284.202, 188.905], ["M9", 284.202, 224.505], ["M9", 284.202, 226.336], ["M9", 284.202, 228.167], ["M9", 284.202, 229.998], ["M9", 284.202, 231.828], ["M9", 284.202, 233.659], ["M9", 284.202, 235.490], ["M9", 289.076, 36.610], ["M9", 289.076, 37.024], ["M9", 289.076, 37.437], ["M9", 289.076, 37.851], ["M9", 289.076, 38.264], ["M9", 289.076, 38.678], ["M9", 289.076, 39.091], ["M9", 289.076, 39.505], ["M9", 289.076, 73.905], ["M9", 289.076, 74.316], ["M9", 289.076, 74.726], ["M9", 289.076, 75.137], ["M9", 289.076, 75.547], ["M9", 289.076, 75.958], ["M9", 289.076, 76.368], ["M9", 289.076, 76.779], ["M9", 289.076, 77.189], ["M9", 289.076, 77.600], ["M9", 289.076, 78.010], ["M9", 289.076, 78.421], ["M9", 289.076, 78.831], ["M9", 289.076, 79.242], ["M9", 289.076, 79.652], ["M9", 289.076, 80.063], ["M9", 289.076, 80.473], ["M9", 289.076, 80.884], ["M9", 289.076, 81.294], ["M9", 289.076, 81.705], ["M9", 289.076, 82.116], ["M9", 289.076, 82.526], ["M9", 289.076, 82.937], ["M9", 289.076, 83.347], ["M9", 289.076, 83.758], ["M9", 289.076, 84.168], ["M9", 289.076, 84.579], ["M9", 289.076, 84.989], ["M9", 289.076, 85.400], ["M9", 289.076, 85.810], ["M9", 289.076, 86.221], ["M9", 289.076, 86.631], ["M9", 289.076, 87.042], ["M9", 289.076, 87.452], ["M9", 289.076, 87.863], ["M9", 289.076, 88.273], ["M9", 289.076, 88.684], ["M9", 289.076, 89.094], ["M9", 289.076, 89.505], ["M9", 289.076, 123.905], ["M9", 289.076, 124.305], ["M9", 289.076, 124.705], ["M9", 289.076, 125.105], ["M9", 289.076, 125.505], ["M9", 289.076, 125.905], ["M9", 289.076, 126.305], ["M9", 289.076, 126.705], ["M9", 289.076, 127.105], ["M9", 289.076, 127.505], ["M9", 289.076, 127.905], ["M9", 289.076, 128.305], ["M9", 289.076, 128.705], ["M9", 289.076, 129.105], ["M9", 289.076, 129.505], ["M9", 289.076, 129.905], ["M9", 289.076, 130.305], ["M9", 289.076, 130.705], ["M9", 289.076, 131.105], ["M9", 289.076, 131.505], ["M9", 289.076, 131.905], ["M9", 289.076, 132.305], ["M9", 289.076, 132.705], ["M9", 289.076, 133.105], ["M9", 289.076, 133.505], ["M9", 289.076, 133.905], ["M9", 289.076, 134.305], ["M9", 289.076, 134.705], ["M9", 289.076, 135.105], ["M9", 289.076, 135.505], ["M9", 289.076, 135.905], ["M9", 289.076, 136.305], ["M9", 289.076, 136.705], ["M9", 289.076, 137.105], ["M9", 289.076, 137.505], ["M9", 289.076, 137.905], ["M9", 289.076, 138.305], ["M9", 289.076, 138.705], ["M9", 289.076, 139.105], ["M9", 289.076, 139.505], ["M9", 289.076, 173.905], ["M9", 289.076, 174.305], ["M9", 289.076, 174.705], ["M9", 289.076, 175.105], ["M9", 289.076, 175.505], ["M9", 289.076, 175.905], ["M9", 289.076, 176.305], ["M9", 289.076, 176.705], ["M9", 289.076, 177.105], ["M9", 289.076, 177.505], ["M9", 289.076, 177.905], ["M9", 289.076, 178.305], ["M9", 289.076, 178.705], ["M9", 289.076, 179.105], ["M9", 289.076, 179.505], ["M9", 289.076, 179.905], ["M9", 289.076, 180.305], ["M9", 289.076, 180.705], ["M9", 289.076, 181.105], ["M9", 289.076, 181.505], ["M9", 289.076, 181.905], ["M9", 289.076, 182.305], ["M9", 289.076, 182.705], ["M9", 289.076, 183.105], ["M9", 289.076, 183.505], ["M9", 289.076, 183.905], ["M9", 289.076, 184.305], ["M9", 289.076, 184.705], ["M9", 289.076, 185.105], ["M9", 289.076, 185.505], ["M9", 289.076, 185.905], ["M9", 289.076, 186.305], ["M9", 289.076, 186.705], ["M9", 289.076, 187.105], ["M9", 289.076, 187.505], ["M9", 289.076, 187.905], ["M9", 289.076, 188.305], ["M9", 289.076, 188.705], ["M9", 289.076, 189.105], ["M9", 289.076, 189.505], ["M9", 291.600, 24.505], ["M9", 291.600, 26.105], ["M9", 291.600, 27.705], ["M9", 291.600, 29.305], ["M9", 291.600, 30.905], ["M9", 291.600, 32.505], ["M9", 291.600, 34.105], ["M9", 291.600, 35.705], ["M9", 291.600, 37.305], ["M9", 291.600, 38.905], ["M9", 291.600, 74.505], ["M9", 291.600, 76.105], ["M9", 291.600, 77.705], ["M9", 291.600, 79.305], ["M9", 291.600, 80.905], ["M9", 291.600, 82.505], ["M9", 291.600, 84.105], ["M9", 291.600, 85.705], ["M9", 291.600, 87.305], ["M9", 291.600, 88.905], ["M9", 291.600, 124.505], ["M9", 291.600, 126.305], ["M9", 291.600, 128.105], ["M9", 291.600, 129.905], ["M9", 291.600, 131.705], ["M9", 291.600, 133.505], ["M9", 291.600, 135.305], ["M9", 291.600, 137.105], ["M9", 291.600, 138.905], ["M9", 291.600, 174.505], ["M9", 291.600, 176.305], ["M9", 291.600, 178.105], ["M9", 291.600, 179.905], ["M9", 291.600, 181.705], ["M9", 291.600, 183.505], ["M9", 291.600, 185.305], ["M9", 291.600, 187.105], ["M9", 291.600, 188.905], ["M9", 291.600, 224.505], ["M9", 291.600, 226.336], ["M9", 291.600, 228.167], ["M9", 291.600, 229.998], ["M9", 291.600, 231.828], ["M9", 291.600, 233.659], ["M9", 291.600, 235.490], ["M9", 334.456, 24.505], ["M9", 334.456, 26.105], ["M9", 334.456, 27.705], ["M9", 334.456, 29.305], ["M9", 334.456, 30.905], ["M9", 334.456, 32.505], ["M9", 334.456, 34.105], ["M9", 334.456, 35.705], ["M9", 334.456, 37.305], ["M9", 334.456, 38.905], ["M9", 334.456, 74.505], ["M9", 334.456, 76.105], ["M9", 334.456, 77.705], ["M9", 334.456, 79.305], ["M9", 334.456, 80.905], ["M9", 334.456, 82.505], ["M9", 334.456, 84.105], ["M9", 334.456, 85.705], ["M9", 334.456, 87.305], ["M9", 334.456, 88.905], ["M9", 334.456, 124.505], ["M9", 334.456, 126.305], ["M9", 334.456, 128.105], ["M9", 334.456, 129.905], ["M9", 334.456, 131.705], ["M9", 334.456, 133.505], ["M9", 334.456, 135.305], ["M9", 334.456, 137.105], ["M9", 334.456, 138.905], ["M9", 334.456, 174.505], ["M9", 334.456, 176.305], ["M9", 334.456, 178.105], ["M9", 334.456, 179.905], ["M9", 334.456, 181.705], ["M9", 334.456, 183.505], ["M9", 334.456, 185.305], ["M9", 334.456, 187.105], ["M9", 334.456, 188.905], ["M9", 334.456, 224.505], ["M9", 334.456, 226.336], ["M9", 334.456, 228.167], ["M9", 334.456, 229.998], ["M9", 334.456, 231.828], ["M9", 334.456, 233.659], ["M9", 334.456, 235.490], ["M9", 345.458, 24.505], ["M9", 345.458, 26.105], ["M9", 345.458, 27.705], ["M9", 345.458, 29.305], ["M9", 345.458, 30.905], ["M9", 345.458, 32.505], ["M9", 345.458, 34.105], ["M9", 345.458, 35.705], ["M9", 345.458, 37.305], ["M9", 345.458, 38.905], ["M9", 345.458, 74.505], ["M9", 345.458, 76.105], ["M9", 345.458, 77.705], ["M9", 345.458, 79.305], ["M9", 345.458, 80.905], ["M9", 345.458, 82.505], ["M9", 345.458, 84.105], ["M9", 345.458, 85.705], ["M9", 345.458, 87.305], ["M9", 345.458, 88.905], ["M9", 345.458, 124.505], ["M9", 345.458, 126.305], ["M9", 345.458, 128.105], ["M9", 345.458, 129.905], ["M9", 345.458, 131.705], ["M9", 345.458, 133.505], ["M9", 345.458, 135.305], ["M9", 345.458, 137.105], ["M9", 345.458, 138.905], ["M9", 345.458, 174.505], ["M9", 345.458, 176.305], ["M9", 345.458, 178.105], ["M9", 345.458, 179.905], ["M9", 345.458, 181.705], ["M9", 345.458, 183.505], ["M9", 345.458, 185.305], ["M9", 345.458, 187.105], ["M9", 345.458, 188.905], ["M9", 345.458, 224.505], ["M9", 345.458, 226.336], ["M9", 345.458, 228.167], ["M9", 345.458, 229.998], ["M9", 345.458, 231.828], ["M9", 345.458, 233.659], ["M9", 345.458, 235.490]]
sources.VSS = [["M9", 7.760, 2.920], ["M9", 7.760, 4.751], ["M9", 7.760, 6.582], ["M9", 7.760, 8.412], ["M9", 7.760, 10.243], ["M9", 7.760, 12.074], ["M9", 7.760, 13.905], ["M9", 7.760, 49.505], ["M9", 7.760, 51.105], ["M9", 7.760, 52.705], ["M9", 7.760, 54.305], ["M9", 7.760, 55.905], ["M9", 7.760, 57.505], ["M9", 7.760, 59.105], ["M9", 7.760, 60.705], ["M9", 7.760, 62.305], ["M9", 7.760, 63.905], ["M9", 7.760, 99.505], ["M9", 7.760, 101.105], ["M9", 7.760, 102.705], ["M9", 7.760, 104.305], ["M9", 7.760, 105.905], ["M9", 7.760, 107.505], ["M9", 7.760, 109.105], ["M9", 7.760, 110.705], ["M9", 7.760, 112.305], ["M9", 7.760, 113.905], ["M9", 7.760, 149.505], ["M9", 7.760, 151.305], ["M9", 7.760, 153.105], ["M9", 7.760, 154.905], ["M9", 7.760, 156.705], ["M9", 7.760, 158.505], ["M9", 7.760, 160.305], ["M9", 7.760, 162.105], ["M9", 7.760, 163.905], ["M9", 7.760, 199.505], ["M9", 7.760, 201.305], ["M9", 7.760, 203.105], ["M9", 7.760, 204.905], ["M9", 7.760, 206.705], ["M9", 7.760, 208.505], ["M9", 7.760, 210.305], ["M9", 7.760, 212.105], ["M9", 7.760, 213.905], ["M9", 17.760, 2.920], ["M9", 17.760, 4.751], ["M9", 17.760, 6.582], ["M9", 17.760, 8.412], ["M9", 17.760, 10.243], ["M9", 17.760, 12.074], ["M9", 17.760, 13.905], ["M9", 17.760, 49.505], ["M9", 17.760, 51.105], ["M9", 17.760, 52.705], ["M9", 17.760, 54.305], ["M9", 17.760, 55.905], ["M9", 17.760, 57.505], ["M9", 17.760, 59.105], ["M9", 17.760, 60.705], ["M9", 17.760, 62.305], ["M9", 17.760, 63.905], ["M9", 17.760, 99.505], ["M9", 17.760, 101.105], ["M9", 17.760, 102.705], ["M9", 17.760, 104.305], ["M9", 17.760, 105.905], ["M9", 17.760, 107.505], ["M9", 17.760, 109.105], ["M9", 17.760, 110.705], ["M9", 17.760, 112.305], ["M9", 17.760, 113.905], ["M9", 17.760, 149.505], ["M9", 17.760, 151.305], ["M9", 17.760, 153.105], ["M9", 17.760, 154.905], ["M9", 17.760, 156.705], ["M9", 17.760, 158.505], ["M9", 17.760, 160.305], ["M9", 17.760, 162.105], ["M9", 17.760, 163.905], ["M9", 17.760, 199.505], ["M9", 17.760, 201.305], ["M9", 17.760, 203.105], ["M9", 17.760, 204.905], ["M9", 17.760, 206.705], ["M9", 17.760, 208.505], ["M9", 17.760, 210.305], ["M9", 17.760, 212.105], ["M9", 17.760, 213.905], ["M9", 61.255, 2.920], ["M9", 61.255, 4.751], ["M9", 61.255, 6.582], ["M9", 61.255, 8.412], ["M9", 61.255, 10.243], ["M9", 61.255, 12.074], ["M9", 61.255, 13.905], ["M9", 61.255, 49.505], ["M9", 61.255, 51.105], ["M9", 61.255, 52.705], ["M9", 61.255, 54.305], ["M9", 61.255, 55.905], ["M9", 61.255, 57.505], ["M9", 61.255, 59.105], ["M9", 61.255, 60.705], ["M9", 61.255, 62.305], ["M9", 61.255, 63.905], ["M9", 61.255, 99.505], ["M9", 61.255, 101.105], ["M9", 61.255, 102.705], ["M9", 61.255, 104.305], ["M9", 61.255, 105.905], ["M9", 61.255, 107.505], ["M9", 61.255, 109.105], ["M9", 61.255, 110.705], ["M9", 61.255, 112.305], ["M9", 61.255, 113.905], ["M9", 61.255, 149.505], ["M9", 61.255, 151.305], ["M9", 61.255, 153.105], ["M9", 61.255, 154.905], ["M9", 61.255, 156.705], ["M9", 61.255, 158.505], ["M9", 61.255, 160.305], ["M9", 61.255, 162.105], ["M9", 61.255, 163.905], ["M9", 61.255, 199.505], ["M9", 61.255, 201.305], ["M9", 61.255, 203.105], ["M9", 61.255, 204.905], ["M9", 61.255, 206.705], ["M9", 61.255, 208.505], ["M9", 61.255, 210.305], ["M9", 61.255, 212.105], ["M9", 61.255, 213.905], ["M9", 68.032, 2.920], ["M9", 68.032, 4.751], ["M9", 68.032, 6.582], ["M9", 68.032, 8.412], ["M9", 68.032, 10.243], ["M9", 68.032, 12.074], ["M9", 68.032, 13.905], ["M9", 68.032, 49.505], ["M9", 68.032, 51.105], ["M9", 68.032, 52.705], ["M9", 68.032, 54.305], ["M9", 68.032, 55.905], ["M9", 68.032, 57.505], ["M9", 68.032, 59.105], ["M9", 68.032, 60.705], ["M9", 68.032, 62.305], ["M9", 68.032, 63.905], ["M9", 68.032, 99.505], ["M9", 68.032, 101.105], ["M9", 68.032, 102.705], ["M9", 68.032, 104.305], ["M9", 68.032, 105.905], ["M9", 68.032, 107.505], ["M9", 68.032, 109.105], ["M9", 68.032, 110.705], ["M9", 68.032, 112.305], ["M9", 68.032, 113.905], ["M9", 68.032, 149.505], ["M9", 68.032, 151.305], ["M9", 68.032, 153.105], ["M9", 68.032, 154.905], ["M9", 68.032, 156.705], ["M9", 68.032, 158.505], ["M9", 68.032, 160.305], ["M9", 68.032, 162.105], ["M9", 68.032, 163.905], ["M9", 68.032, 199.505], ["M9", 68.032, 201.305], ["M9", 68.032, 203.105], ["M9", 68.032, 204.905], ["M9", 68.032, 206.705], ["M9", 68.032, 208.505], ["M9", 68.032, 210.305], ["M9", 68.032, 212.105], ["M9", 68.032, 213.905], ["M9", 110.017, 2.920], ["M9", 110.017, 4.751], ["M9", 110.017, 6.582], ["M9", 110.017, 8.412], ["M9", 110.017, 10.243], ["M9", 110.017, 12.074], ["M9", 110.017, 13.905], ["M9", 110.017, 49.505], ["M9", 110.017, 51.105], ["M9", 110.017, 52.705], ["M9", 110.017, 54.305], ["M9", 110.017, 55.905], ["M9", 110.017, 57.505], ["M9", 110.017, 59.105], ["M9", 110.017, 60.705], ["M9", 110.017, 62.305], ["M9", 110.017, 63.905], ["M9", 110.017, 99.505], ["M9", 110.017, 101.105], ["M9", 110.017, 102.705], ["M9", 110.017, 104.305], ["M9", 110.017, 105.905], ["M9", 110.017, 107.505], ["M9", 110.017, 109.105], ["M9", 110.017, 110.705], ["M9", 110.017, 112.305], ["M9", 110.017, 113.905], ["M9", 110.017, 149.505], ["M9", 110.017, 151.305], ["M9", 110.017, 153.105], ["M9", 110.017, 154.905], ["M9", 110.017, 156.705], ["M9", 110.017, 158.505], ["M9", 110.017, 160.305], ["M9", 110.017, 162.105], ["M9", 110.017, 163.905], ["M9", 110.017, 199.505], ["M9", 110.017, 201.305], ["M9", 110.017, 203.105], ["M9", 110.017, 204.905], ["M9", 110.017, 206.705], ["M9", 110.017, 208.505], ["M9", 110.017, 210.305], ["M9", 110.017, 212.105], ["M9", 110.017, 213.905], ["M9", 116.794, 2.920], ["M9", 116.794, 4.751], ["M9", 116.794, 6.582], ["M9", 116.794, 8.412], ["M9", 116.794, 10.243], ["M9", 116.794, 12.074], ["M9", 116.794, 13.905], ["M9", 116.794, 49.505], ["M9", 116.794, 51.105], ["M9", 116.794, 52.705], ["M9", 116.794, 54.305], ["M9", 116.794, 55.905], ["M9", 116.794, 57.505], ["M9", 116.794, 59.105], ["M9", 116.794, 60.705], ["M9", 116.794, 62.305], ["M9", 116.794, 63.905], ["M9", 116.794, 99.505], ["M9", 116.794, 101.105], ["M9", 116.794, 102.705], ["M9", 116.794, 104.305], ["M9", 116.794, 105.905], ["M9", 116.794, 107.505], ["M9", 116.794, 109.105], ["M9", 116.794, 110.705], ["M9", 116.794, 112.305], ["M9", 116.794, 113.905], ["M9", 116.794, 149.505], ["M9", 116.794, 151.305], ["M9", 116.794, 153.105], ["M9", 116.794, 154.905], ["M9", 116.794, 156.705], ["M9", 116.794, 158.505], ["M9", 116.794, 160.305], ["M9", 116.794, 162.105], ["M9", 116.794, 163.905], ["M9", 116.794, 199.505], ["M9", 116.794, 201.305], ["M9", 116.794, 203.105], ["M9", 116.794, 204.905], ["M9", 116.794, 206.705], ["M9", 116.794, 208.505], ["M9", 116.794, 210.305], ["M9", 116.794, 212.105], ["M9", 116.794, 213.905], ["M9", 157.534, 2.920], ["M9", 157.534, 4.751], ["M9", 157.534, 6.582], ["M9", 157.534, 8.412], ["M9", 157.534, 10.243], ["M9", 157.534, 12.074], ["M9", 157.534, 13.905], ["M9", 157.534, 49.505], ["M9", 157.534, 51.105], ["M9", 157.534, 52.705], ["M9", 157.534, 54.305], ["M9", 157.534, 55.905], ["M9", 157.534, 57.505], ["M9", 157.534, 59.105], ["M9", 157.534, 60.705], ["M9", 157.534, 62.305], ["M9", 157.534, 63.905], ["M9", 157.534, 99.505], ["M9", 157.534, 101.105], ["M9", 157.534, 102.705], ["M9", 157.534, 104.305], ["M9", 157.534, 105.905], ["M9", 157.534, 107.505], ["M9", 157.534, 109.105], ["M9", 157.534, 110.705], ["M9", 157.534, 112.305], ["M9", 157.534, 113.905], ["M9", 157.534, 149.505], ["M9", 157.534, 151.305], ["M9", 157.534, 153.105], ["M9", 157.534, 154.905], ["M9", 157.534, 156.705], ["M9", 157.534, 158.505], ["M9", 157.534, 160.305], ["M9", 157.534, 162.105], ["M9", 157.534, 163.905], ["M9", 157.534, 199.505], ["M9", 157.534, 201.305], ["M9", 157.534, 203.105], ["M9", 157.534, 204.905], ["M9", 157.534, 206.705], ["M9", 157.534, 208.505], ["M9", 157.534, 210.305], ["M9", 157.534, 212.105], ["M9", 157.534, 213.905], ["M9", 164.250, 2.920], ["M9", 164.250, 4.751], ["M9", 164.250, 6.582], ["M9", 164.250, 8.412], ["M9", 164.250, 10.243], ["M9", 164.250, 12.074], ["M9", 164.250, 13.905], ["M9", 164.250, 49.505], ["M9", 164.250, 51.105], ["M9", 164.250, 52.705], ["M9", 164.250, 54.305], ["M9", 164.250, 55.905], ["M9", 164.250, 57.505], ["M9", 164.250, 59.105], ["M9", 164.250, 60.705], ["M9", 164.250, 62.305], ["M9", 164.250, 63.905], ["M9", 164.250, 99.505], ["M9", 164.250, 101.105], ["M9", 164.250, 102.705], ["M9", 164.250, 104.305], ["M9", 164.250, 105.905], ["M9", 164.250, 107.505], ["M9", 164.250, 109.105], ["M9", 164.250, 110.705], ["M9", 164.250, 112.305], ["M9", 164.250, 113.905], ["M9", 164.250, 149.505], ["M9", 164.250, 151.305], ["M9", 164.250, 153.105], ["M9", 164.250, 154.905], ["M9", 164.250, 156.705], ["M9", 164.250, 158.505], ["M9", 164.250, 160.305], ["M9", 164.250, 162.105], ["M9", 164.250, 163.905], ["M9", 164.250, 199.505], ["M9", 164.250, 201.305], ["M9", 164.250, 203.105], ["M9", 164.250, 204.905], ["M9", 164.250, 206.705], ["M9", 164.250, 208.505], ["M9", 164.250, 210.305], ["M9", 164.250, 212.105], ["M9", 164.250, 213.905], ["M9", 169.850, 2.920], ["M9", 169.850, 4.751], ["M9", 169.850, 6.582], ["M9", 169.850, 8.412], ["M9", 169.850, 10.243], ["M9", 169.850, 12.074], ["M9", 169.850, 13.905], ["M9", 169.850, 49.505], ["M9", 169.850, 51.105], ["M9", 169.850, 52.705], ["M9", 169.850, 54.305], ["M9", 169.850, 55.905], ["M9", 169.850, 57.505], ["M9", 169.850, 59.105], ["M9", 169.850, 60.705], ["M9", 169.850, 62.305], ["M9", 169.850, 63.905], ["M9", 169.850, 99.505], ["M9", 169.850, 101.105], ["M9", 169.850, 102.705], ["M9", 169.850, 104.305], ["M9", 169.850, 105.905], ["M9", 169.850, 107.505], ["M9", 169.850, 109.105], ["M9", 169.850, 110.705], ["M9", 169.850, 112.305], ["M9", 169.850, 113.905], ["M9", 169.850, 149.505], ["M9", 169.850, 151.305], ["M9", 169.850, 153.105], ["M9", 169.850, 154.905], ["M9", 169.850, 156.705], ["M9", 169.850, 158.505], ["M9", 169.850, 160.305], ["M9", 169.850, 162.105], ["M9", 169.850, 163.905], ["M9", 169.850, 199.505], ["M9", 169.850, 201.305], ["M9", 169.850, 203.105], ["M9", 169.850, 204.905], ["M9", 169.850, 206.705], ["M9", 169.850, 208.505], ["M9", 169.850, 210.305], ["M9", 169.850, 212.105], ["M9", 169.850, 213.905], ["M9", 208.566, 2.920], ["M9", 208.566, 4.751], ["M9", 208.566, 6.582], ["M9", 208.566, 8.412], ["M9", 208.566, 10.243], ["M9", 208.566, 12.074], ["M9", 208.566, 13.905], ["M9", 208.566, 49.505], ["M9", 208.566, 51.105], ["M9", 208.566, 52.705], ["M9", 208.566, 54.305], ["M9", 208.566, 55.905], ["M9", 208.566, 57.505], ["M9", 208.566, 59.105], ["M9", 208.566, 60.705], ["M9", 208.566, 62.305], ["M9", 208.566, 63.905], ["M9", 208.566, 99.505], ["M9", 208.566, 101.105], ["M9", 208.566, 102.705], ["M9", 208.566, 104.305], ["M9", 208.566, 105.905], ["M9", 208.566, 107.505], ["M9", 208.566, 109.105], ["M9", 208.566, 110.705], ["M9", 208.566, 112.305], ["M9", 208.566, 113.905], ["M9", 208.566, 149.505], ["M9", 208.566, 151.305], ["M9", 208.566, 153.105], ["M9", 208.566, 154.905], ["M9", 208.566, 156.705], ["M9", 208.566, 158.505], ["M9", 208.566, 160.305], ["M9", 208.566, 162.105], ["M9", 208.566, 163.905], ["M9", 208.566, 199.505], ["M9", 208.566, 201.305], ["M9", 208.566, 203.105], ["M9", 208.566, 204.905], ["M9", 208.566, 206.705], ["M9", 208.566, 208.505], ["M9", 208.566, 210.305], ["M9", 208.566, 212.105], ["M9", 208.566, 213.905], ["M9", 217.288, 2.920], ["M9", 217.288, 4.751], ["M9", 217.288, 6.582], ["M9", 217.288, 8.412], ["M9", 217.288, 10.243], ["M9", 217.288, 12.074], ["M9", 217.288, 13.905], ["M9", 217.288, 49.505], ["M9", 217.288, 51.105], ["M9", 217.288, 52.705], ["M9", 217.288, 54.305], ["M9", 217.288, 55.905], ["M9", 217.288, 57.505], ["M9", 217.288, 59.105], ["M9", 217.288, 60.705], ["M9", 217.288, 62.305], ["M9", 217.288, 63.905], ["M9", 217.288, 99.505], ["M9", 217.288, 101.105], ["M9", 217.288, 102.705], ["M9", 217.288, 104.305], ["M9", 217.288, 105.905], ["M9", 217.288, 107.505], ["M9", 217.288, 109.105], ["M9", 217.288, 110.705], ["M9", 217.288, 112.305], ["M9", 217.288, 113.905], ["M9", 217.288, 149.505], ["M9", 217.288, 151.305], ["M9", 217.288, 153.105], ["M9", 217.288, 154.905], ["M9", 217.288, 156.705], ["M9", 217.288, 158.505], ["M9", 217.288, 160.305], ["M9", 217.288, 162.105], ["M9", 217.288, 163.905], ["M9", 217.288, 199.505], ["M9", 217.288, 201.305], ["M9", 217.288, 203.105], ["M9", 217.288, 204.905], ["M9", 217.288, 206.705], ["M9", 217.288, 208.505], ["M9", 217.288, 210.305], ["M9", 217.288, 212.105], ["M9", 217.288, 213.905], ["M9", 259.192, 2.920], ["M9", 259.192, 4.751], ["M9", 259.192, 6.582], ["M9", 259.192, 8.412], ["M9", 259.192, 10.243], ["M9", 259.192, 12.074], ["M9", 259.192, 13.905], ["M9", 259.192, 49.505], ["M9", 259.192, 51.105], ["M9", 259.192, 52.705], ["M9", 259.192, 54.305], ["M9", 259.192, 55.905], ["M9", 259.192, 57.505], ["M9", 259.192, 59.105], ["M9", 259.192, 60.705], ["M9", 259.192, 62.305], ["M9", 259.192, 63.905], ["M9", 259.192, 99.505], ["M9", 259.192, 101.105], ["M9", 259.192, 102.705], ["M9", 259.192, 104.305], ["M9", 259.192, 105.905], ["M9", 259.192, 107.505], ["M9", 259.192, 109.105], ["M9", 259.192, 110.705], ["M9", 259.192, 112.305], ["M9", 259.192, 113.905], ["M9", 259.192, 149.505], ["M9", 259.192, 151.305], ["M9", 259.192, 153.105], ["M9", 259.192, 154.905], ["M9", 259.192, 156.705], ["M9", 259.192, 158.505], ["M9", 259.192, 160.305], ["M9", 259.192, 162.105], ["M9", 259.192, 163.905], ["M9", 259.192, 199.505], ["M9", 259.192, 201.305], ["M9", 259.192, 203.105], ["M9", 259.192, 204.905], ["M9", 259.192, 206.705], ["M9", 259.192, 208.505], ["M9", 259.192, 210.305], ["M9", 259.192, 212.105], ["M9", 259.192, 213.905], ["M9", 266.050, 2.920], ["M9", 266.050, 4.751], ["M9", 266.050, 6.582], ["M9", 266.050, 8.412], ["M9", 266.050, 10.243], ["M9", 266.050, 12.074], ["M9", 266.050, 13.905], ["M9", 266.050, 49.505], ["M9", 266.050, 51.105], ["M9", 266.050, 52.705], ["M9", 266.050, 54.305], ["M9", 266.050, 55.905], ["M9", 266.050, 57.505], ["M9", 266.050, 59.105], ["M9", 266.050, 60.705], ["M9", 266.050, 62.305], ["M9", 266.050, 63.905], ["M9", 266.050, 99.505], ["M9", 266.050, 101.105], ["M9", 266.050, 102.705], ["M9", 266.050, 104.305], ["M9", 266.050, 105.905], ["M9", 266.050, 107.505], ["M9", 266.050, 109.105], ["M9", 266.050, 110.705], ["M9", 266.050, 112.305], ["M9", 266.050, 113.905], ["M9", 266.050, 149.505], ["M9", 266.050, 151.305], ["M9", 266.050, 153.105], ["M9", 266.050, 154.905], ["M9", 266.050, 156.705], ["M9", 266.050, 158.505], ["M9", 266.050, 160.305], ["M9", 266.050, 162.105], ["M9", 266.050, 163.905], ["M9", 266.050, 199.505], ["M9", 266.050, 201.305], ["M9", 266.050, 203.105], ["M9", 266.050, 204.905], ["M9", 266.050, 206.705], ["M9", 266.050, 208.505], ["M9", 266.050, 210.305], ["M9", 266.050, 212.105], ["M9", 266.050, 213.905], ["M9", 272.827, 2.920], ["M9", 272.827, 4.751], ["M9", 272.827, 6.582], ["M9", 272.827, 8.412], ["M9", 272.827, 10.243], ["M9", 272.827, 12.074], ["M9", 272.827, 13.905], ["M9", 272.827, 49.505], ["M9", 272.827, 51.105], ["M9", 272.827, 52.705], ["M9", 272.827, 54.305], ["M9", 272.827, 55.905], ["M9", 272.827, 57.505], ["M9", 272.827, 59.105], ["M9", 272.827, 60.705], ["M9", 272.827, 62.305], ["M9", 272.827, 63.905], ["M9", 272.827, 99.505], ["M9", 272.827, 101.105], ["M9", 272.827, 102.705], ["M9", 272.827, 104.305], ["M9", 272.827, 105.905], ["M9", 272.827, 107.505], ["M9", 272.827, 109.105], ["M9", 272.827, 110.705], ["M9", 272.827, 112.305], ["M9", 272.827, 113.905], ["M9", 272.827, 149.505], ["M9", 272.827, 151.305], ["M9", 272.827, 153.105], ["M9", 272.827, 154.905], ["M9", 272.827, 156.705], ["M9", 272.827, 158.505], ["M9", 272.827, 160.305], ["M9", 272.827, 162.105], ["M9", 272.827, 163.905], ["M9", 272.827, 199.505], ["M9", 272.827, 201.305], ["M9", 272.827, 203.105], ["M9", 272.827, 204.905], ["M9", 272.827, 206.705], ["M9", 272.827, 208.505], ["M9", 272.827, 210.305], ["M9", 272.827, 212.105], ["M9", 272.827, 213.905], ["M9", 307.954, 2.920], ["M9", 307.954, 4.751], ["M9", 307.954, 6.582], ["M9", 307.954, 8.412], ["M9", 307.954, 10.243], ["M9", 307.954, 12.074], ["M9", 307.954, 13.905], ["M9", 307.954, 49.505], ["M9", 307.954, 51.105], ["M9", 307.954, 52.705], ["M9", 307.954, 54.305], ["M9", 307.954, 55.905], ["M9", 307.954, 57.505], ["M9", 307.954, 59.105], ["M9", 307.954, 60.705], ["M9", 307.954, 62.305], ["M9", 307.954, 63.905], ["M9", 307.954, 99.505], ["M9", 307.954, 101.105], ["M9", 307.954, 102.705], ["M9", 307.954, 104.305], ["M9", 307.954, 105.905], ["M9", 307.954, 107.505], ["M9", 307.954, 109.105], ["M9", 307.954, 110.705], ["M9", 307.954, 112.305], ["M9", 307.954, 113.905], ["M9", 307.954, 149.505], ["M9", 307.954, 151.305], ["M9", 307.954, 153.105], ["M9", 307.954, 154.905], ["M9", 307.954, 156.705], ["M9", 307.954, 158.505], ["M9", 307.954, 160.305], ["M9", 307.954, 162.105], ["M9", 307.954, 163.905], ["M9", 307.954, 199.505], ["M9", 307.954, 201.305], ["M9", 307.954, 203.105], ["M9", 307.954, 204.905], ["M9", 307.954, 206.705], ["M9", 307.954, 208.505], ["M9", 307.954, 210.305], ["M9", 307.954, 212.105], ["M9", 307.954, 213.905], ["M9", 314.812, 2.920], ["M9", 314.812, 4.751], ["M9", 314.812, 6.582], ["M9", 314.812, 8.412], ["M9", 314.812, 10.243], ["M9", 314.812, 12.074], ["M9", 314.812, 13.905], ["M9", 314.812, 49.505], ["M9", 314.812, 51.105], ["M9", 314.812, 52.705], ["M9", 314.812, 54.305], ["M9", 314.812, 55.905], ["M9", 314.812, 57.505], ["M9", 314.812, 59.105], ["M9", 314.812, 60.705], ["M9", 314.812, 62.305], ["M9", 314.812, 63.905], ["M9", 314.812, 99.505], ["M9", 314.812, 101.105], ["M9", 314.812, 102.705], ["M9", 314.812, 104.305], ["M9", 314.812, 105.905], ["M9", 314.812, 107.505], ["M9", 314.812, 109.105], ["M9", 314.812, 110.705], ["M9", 314.812, 112.305], ["M9", 314.812, 113.905], ["M9", 314.812, 149.505], ["M9", 314.812, 151.305], ["M9", 314.812, 153.105], ["M9", 314.812, 154.905], ["M9", 314.812, 156.705], ["M9", 314.812, 158.505], ["M9", 314.812, 160.305], ["M9", 314.812, 162.105], ["M9", 314.812, 163.905], ["M9", 314.812, 199.505], ["M9", 314.812, 201.305], ["M9", 314.812, 203.105], ["M9", 314.812, 204.905], ["M9", 314.812, 206.705], ["M9", 314.812, 208.505], ["M9", 314.812, 210.305], ["M9", 314.812, 212.105], ["M9", 314.812, 213.905], ["M9", 321.589, 2.920], ["M9", 321.589, 4.751], ["M9", 321.589, 6.582], ["M9", 321.589, 8.412], ["M9", 321.589, 10.243], ["M9", 321.589, 12.074], ["M9", 321.589, 13.905], ["M9", 321.589, 49.505], ["M9", 321.589, 51.105], ["M9", 321.589, 52.705], ["M9", 321.589, 54.305], ["M9", 321.589, 55.905], ["M9", 321.589, 57.505], ["M9", 321.589, 59.105], ["M9", 321.589, 60.705], ["M9", 321.589, 62.305], ["M9", 321.589, 63.905], ["M9", 321.589, 99.505], ["M9", 321.589, 101.105], ["M9", 321.589, 102.705], ["M9", 321.589, 104.305], ["M9", 321.589, 105.905], ["M9", 321.589, 107.505], ["M9", 321.589, 109.105], ["M9", 321.589, 110.705], ["M9", 321.589, 112.305], ["M9", 321.589, 113.905], ["M9", 321.589, 149.505], ["M9", 321.589, 151.305], ["M9", 321.589, 153.105], ["M9", 321.589, 154.905], ["M9", 321.589, 156.705], ["M9", 321.589, 158.505], ["M9", 321.589, 160.305], ["M9", 321.589, 162.105], ["M9", 321.589, 163.905], ["M9", 321.589, 199.505], ["M9", 321.589, 201.305], ["M9", 321.589, 203.105], ["M9", 321.589, 204.905], ["M9", 321.589, 206.705], ["M9", 321.589, 208.505], ["M9", 321.589, 210.305], ["M9", 321.589, 212.105], ["M9", 321.589, 213.905]]
