# Feed points with both bump grids 12.5 um east and 0 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 4.960, 2.951], ["M9", 4.960, 4.777], ["M9", 4.960, 6.602], ["M9", 4.960, 8.428], ["M9", 4.960, 10.254], ["M9", 4.960, 12.079], ["M9", 4.960, 13.905], ["M9", 4.960, 49.505], ["M9", 4.960, 51.105], ["M9", 4.960, 52.705], ["M9", 4.960, 54.305], ["M9", 4.960, 55.905], ["M9", 4.960, 57.505], ["M9", 4.960, 59.105], ["M9", 4.960, 60.705], ["M9", 4.960, 62.305], ["M9", 4.960, 63.905], ["M9", 4.960, 99.505], ["M9", 4.960, 101.105], ["M9", 4.960, 102.705], ["M9", 4.960, 104.305], ["M9", 4.960, 105.905], ["M9", 4.960, 107.505], ["M9", 4.960, 109.105], ["M9", 4.960, 110.705], ["M9", 4.960, 112.305], ["M9", 4.960, 113.905], ["M9", 4.960, 149.505], ["M9", 4.960, 151.305], ["M9", 4.960, 153.105], ["M9", 4.960, 154.905], ["M9", 4.960, 156.705], ["M9", 4.960, 158.505], ["M9", 4.960, 160.305], ["M9", 4.960, 162.105], ["M9", 4.960, 163.905], ["M9", 4.960, 199.505], ["M9", 4.960, 201.305], ["M9", 4.960, 203.105], ["M9", 4.960, 204.905], ["M9", 4.960, 206.705], ["M9", 4.960, 208.505], ["M9", 4.960, 210.305], ["M9", 4.960, 212.105], ["M9", 4.960, 213.905], ["M9", 51.678, 2.951], ["M9", 51.678, 4.777], ["M9", 51.678, 6.602], ["M9", 51.678, 8.428], ["M9", 51.678, 10.254], ["M9", 51.678, 12.079], ["M9", 51.678, 13.905], ["M9", 51.678, 49.505], ["M9", 51.678, 51.105], ["M9", 51.678, 52.705], ["M9", 51.678, 54.305], ["M9", 51.678, 55.905], ["M9", 51.678, 57.505], ["M9", 51.678, 59.105], ["M9", 51.678, 60.705], ["M9", 51.678, 62.305], ["M9", 51.678, 63.905], ["M9", 51.678, 99.505], ["M9", 51.678, 101.105], ["M9", 51.678, 102.705], ["M9", 51.678, 104.305], ["M9", 51.678, 105.905], ["M9", 51.678, 107.505], ["M9", 51.678, 109.105], ["M9", 51.678, 110.705], ["M9", 51.678, 112.305], ["M9", 51.678, 113.905], ["M9", 51.678, 149.505], ["M9", 51.678, 151.305], ["M9", 51.678, 153.105], ["M9", 51.678, 154.905], ["M9", 51.678, 156.705], ["M9", 51.678, 158.505], ["M9", 51.678, 160.305], ["M9", 51.678, 162.105], ["M9", 51.678, 163.905], ["M9", 51.678, 199.505], ["M9", 51.678, 201.305], ["M9", 51.678, 203.105], ["M9", 51.678, 204.905], ["M9", 51.678, 206.705], ["M9", 51.678, 208.505], ["M9", 51.678, 210.305], ["M9", 51.678, 212.105], ["M9", 51.678, 213.905], ["M9", 58.455, 2.951], ["M9", 58.455, 4.777], ["M9", 58.455, 6.602], ["M9", 58.455, 8.428], ["M9", 58.455, 10.254], ["M9", 58.455, 12.079], ["M9", 58.455, 13.905], ["M9", 58.455, 49.505], ["M9", 58.455, 51.105], ["M9", 58.455, 52.705], ["M9", 58.455, 54.305], ["M9", 58.455, 55.905], ["M9", 58.455, 57.505], ["M9", 58.455, 59.105], ["M9", 58.455, 60.705], ["M9", 58.455, 62.305], ["M9", 58.455, 63.905], ["M9", 58.455, 99.505], ["M9", 58.455, 101.105], ["M9", 58.455, 102.705], ["M9", 58.455, 104.305], ["M9", 58.455, 105.905], ["M9", 58.455, 107.505], ["M9", 58.455, 109.105], ["M9", 58.455, 110.705], ["M9", 58.455, 112.305], ["M9", 58.455, 113.905], ["M9", 58.455, 149.505], ["M9", 58.455, 151.305], ["M9", 58.455, 153.105], ["M9", 58.455, 154.905], ["M9", 58.455, 156.705], ["M9", 58.455, 158.505], ["M9", 58.455, 160.305], ["M9", 58.455, 162.105], ["M9", 58.455, 163.905], ["M9", 58.455, 199.505], ["M9", 58.455, 201.305], ["M9", 58.455, 203.105], ["M9", 58.455, 204.905], ["M9", 58.455, 206.705], ["M9", 58.455, 208.505], ["M9", 58.455, 210.305], ["M9", 58.455, 212.105], ["M9", 58.455, 213.905], ["M9", 97.956, 48.905], ["M9", 97.956, 49.316], ["M9", 97.956, 49.726], ["M9", 97.956, 50.137], ["M9", 97.956, 50.547], ["M9", 97.956, 50.958], ["M9", 97.956, 51.368], ["M9", 97.956, 51.779], ["M9", 97.956, 52.189], ["M9", 97.956, 52.600], ["M9", 97.956, 53.010], ["M9", 97.956, 53.421], ["M9", 97.956, 53.831], ["M9", 97.956, 54.242], ["M9", 97.956, 54.652], ["M9", 97.956, 55.063], ["M9", 97.956, 55.473], ["M9", 97.956, 55.884], ["M9", 97.956, 56.294], ["M9", 97.956, 56.705], ["M9", 97.956, 57.116], ["M9", 97.956, 57.526], ["M9", 97.956, 57.937], ["M9", 97.956, 58.347], ["M9", 97.956, 58.758], ["M9", 97.956, 59.168], ["M9", 97.956, 59.579], ["M9", 97.956, 59.989], ["M9", 97.956, 60.400], ["M9", 97.956, 60.810], ["M9", 97.956, 61.221], ["M9", 97.956, 61.631], ["M9", 97.956, 62.042], ["M9", 97.956, 62.452], ["M9", 97.956, 62.863], ["M9", 97.956, 63.273], ["M9", 97.956, 63.684], ["M9", 97.956, 64.094], ["M9", 97.956, 64.505], ["M9", 97.956, 98.905], ["M9", 97.956, 99.316], ["M9", 97.956, 99.726], ["M9", 97.956, 100.137], ["M9", 97.956, 100.547], ["M9", 97.956, 100.958], ["M9", 97.956, 101.368], ["M9", 97.956, 101.779], ["M9", 97.956, 102.189], ["M9", 97.956, 102.600], ["M9", 97.956, 103.010], ["M9", 97.956, 103.421], ["M9", 97.956, 103.831], ["M9", 97.956, 104.242], ["M9", 97.956, 104.652], ["M9", 97.956, 105.063], ["M9", 97.956, 105.473], ["M9", 97.956, 105.884], ["M9", 97.956, 106.294], ["M9", 97.956, 106.705], ["M9", 97.956, 107.116], ["M9", 97.956, 107.526], ["M9", 97.956, 107.937], ["M9", 97.956, 108.347], ["M9", 97.956, 108.758], ["M9", 97.956, 109.168], ["M9", 97.956, 109.579], ["M9", 97.956, 109.989], ["M9", 97.956, 110.400], ["M9", 97.956, 110.810], ["M9", 97.956, 111.221], ["M9", 97.956, 111.631], ["M9", 97.956, 112.042], ["M9", 97.956, 112.452], ["M9", 97.956, 112.863], ["M9", 97.956, 113.273], ["M9", 97.956, 113.684], ["M9", 97.956, 114.094], ["M9", 97.956, 114.505], ["M9", 97.956, 148.905], ["M9", 97.956, 149.305], ["M9", 97.956, 149.705], ["M9", 97.956, 150.105], ["M9", 97.956, 150.505], ["M9", 97.956, 150.905], ["M9", 97.956, 151.305], ["M9", 97.956, 151.705], ["M9", 97.956, 152.105], ["M9", 97.956, 152.505], ["M9", 97.956, 152.905], ["M9", 97.956, 153.305], ["M9", 97.956, 153.705], ["M9", 97.956, 154.105], ["M9", 97.956, 154.505], ["M9", 97.956, 154.905], ["M9", 97.956, 155.305], ["M9", 97.956, 155.705], ["M9", 97.956, 156.105], ["M9", 97.956, 156.505], ["M9", 97.956, 156.905], ["M9", 97.956, 157.305], ["M9", 97.956, 157.705], ["M9", 97.956, 158.105], ["M9", 97.956, 158.505], ["M9", 97.956, 158.905], ["M9", 97.956, 159.305], ["M9", 97.956, 159.705], ["M9", 97.956, 160.105], ["M9", 97.956, 160.505], ["M9", 97.956, 160.905], ["M9", 97.956, 161.305], ["M9", 97.956, 161.705], ["M9", 97.956, 162.105], ["M9", 97.956, 162.505], ["M9", 97.956, 162.905], ["M9", 97.956, 163.305], ["M9", 97.956, 163.705], ["M9", 97.956, 164.105], ["M9", 97.956, 164.505], ["M9", 97.956, 198.905], ["M9", 97.956, 199.340], ["M9", 97.956, 199.775], ["M9", 97.956, 200.210], ["M9", 97.956, 200.645], ["M9", 97.956, 201.080], ["M9", 97.956, 201.515], ["M9", 97.956, 201.950], ["M9", 97.956, 202.385], ["M9", 97.956, 202.820], ["M9", 97.956, 203.255], ["M9", 97.956, 203.690], ["M9", 100.440, 2.951], ["M9", 100.440, 4.777], ["M9", 100.440, 6.602], ["M9", 100.440, 8.428], ["M9", 100.440, 10.254], ["M9", 100.440, 12.079], ["M9", 100.440, 13.905], ["M9", 100.440, 49.505], ["M9", 100.440, 51.105], ["M9", 100.440, 52.705], ["M9", 100.440, 54.305], ["M9", 100.440, 55.905], ["M9", 100.440, 57.505], ["M9", 100.440, 59.105], ["M9", 100.440, 60.705], ["M9", 100.440, 62.305], ["M9", 100.440, 63.905], ["M9", 100.440, 99.505], ["M9", 100.440, 101.105], ["M9", 100.440, 102.705], ["M9", 100.440, 104.305], ["M9", 100.440, 105.905], ["M9", 100.440, 107.505], ["M9", 100.440, 109.105], ["M9", 100.440, 110.705], ["M9", 100.440, 112.305], ["M9", 100.440, 113.905], ["M9", 100.440, 149.505], ["M9", 100.440, 151.305], ["M9", 100.440, 153.105], ["M9", 100.440, 154.905], ["M9", 100.440, 156.705], ["M9", 100.440, 158.505], ["M9", 100.440, 160.305], ["M9", 100.440, 162.105], ["M9", 100.440, 163.905], ["M9", 100.440, 199.505], ["M9", 100.440, 201.305], ["M9", 100.440, 203.105], ["M9", 100.440, 204.905], ["M9", 100.440, 206.705], ["M9", 100.440, 208.505], ["M9", 100.440, 210.305], ["M9", 100.440, 212.105], ["M9", 100.440, 213.905], ["M9", 107.217, 2.951], ["M9", 107.217, 4.777], ["M9", 107.217, 6.602], ["M9", 107.217, 8.428], ["M9", 107.217, 10.254], ["M9", 107.217, 12.079], ["M9", 107.217, 13.905], ["M9", 107.217, 49.505], ["M9", 107.217, 51.105], ["M9", 107.217, 52.705], ["M9", 107.217, 54.305], ["M9", 107.217, 55.905], ["M9", 107.217, 57.505], ["M9", 107.217, 59.105], ["M9", 107.217, 60.705], ["M9", 107.217, 62.305], ["M9", 107.217, 63.905], ["M9", 107.217, 99.505], ["M9", 107.217, 101.105], ["M9", 107.217, 102.705], ["M9", 107.217, 104.305], ["M9", 107.217, 105.905], ["M9", 107.217, 107.505], ["M9", 107.217, 109.105], ["M9", 107.217, 110.705], ["M9", 107.217, 112.305], ["M9", 107.217, 113.905], ["M9", 107.217, 149.505], ["M9", 107.217, 151.305], ["M9", 107.217, 153.105], ["M9", 107.217, 154.905], ["M9", 107.217, 156.705], ["M9", 107.217, 158.505], ["M9", 107.217, 160.305], ["M9", 107.217, 162.105], ["M9", 107.217, 163.905], ["M9", 107.217, 199.505], ["M9", 107.217, 201.305], ["M9", 107.217, 203.105], ["M9", 107.217, 204.905], ["M9", 107.217, 206.705], ["M9", 107.217, 208.505], ["M9", 107.217, 210.305], ["M9", 107.217, 212.105], ["M9", 107.217, 213.905], ["M9", 154.734, 2.951], ["M9", 154.734, 4.777], ["M9", 154.734, 6.602], ["M9", 154.734, 8.428], ["M9", 154.734, 10.254], ["M9", 154.734, 12.079], ["M9", 154.734, 13.905], ["M9", 154.734, 49.505], ["M9", 154.734, 51.105], ["M9", 154.734, 52.705], ["M9", 154.734, 54.305], ["M9", 154.734, 55.905], ["M9", 154.734, 57.505], ["M9", 154.734, 59.105], ["M9", 154.734, 60.705], ["M9", 154.734, 62.305], ["M9", 154.734, 63.905], ["M9", 154.734, 99.505], ["M9", 154.734, 101.105], ["M9", 154.734, 102.705], ["M9", 154.734, 104.305], ["M9", 154.734, 105.905], ["M9", 154.734, 107.505], ["M9", 154.734, 109.105], ["M9", 154.734, 110.705], ["M9", 154.734, 112.305], ["M9", 154.734, 113.905], ["M9", 154.734, 149.505], ["M9", 154.734, 151.305], ["M9", 154.734, 153.105], ["M9", 154.734, 154.905], ["M9", 154.734, 156.705], ["M9", 154.734, 158.505], ["M9", 154.734, 160.305], ["M9", 154.734, 162.105], ["M9", 154.734, 163.905], ["M9", 154.734, 199.505], ["M9", 154.734, 201.305], ["M9", 154.734, 203.105], ["M9", 154.734, 204.905], ["M9", 154.734, 206.705], ["M9", 154.734, 208.505], ["M9", 154.734, 210.305], ["M9", 154.734, 212.105], ["M9", 154.734, 213.905], ["M9", 195.099, 2.951], ["M9", 195.099, 4.777], ["M9", 195.099, 6.602], ["M9", 195.099, 8.428], ["M9", 195.099, 10.254], ["M9", 195.099, 12.079], ["M9", 195.099, 13.905], ["M9", 195.099, 49.505], ["M9", 195.099, 51.105], ["M9", 195.099, 52.705], ["M9", 195.099, 54.305], ["M9", 195.099, 55.905], ["M9", 195.099, 57.505], ["M9", 195.099, 59.105], ["M9", 195.099, 60.705], ["M9", 195.099, 62.305], ["M9", 195.099, 63.905], ["M9", 195.099, 99.505], ["M9", 195.099, 101.105], ["M9", 195.099, 102.705], ["M9", 195.099, 104.305], ["M9", 195.099, 105.905], ["M9", 195.099, 107.505], ["M9", 195.099, 109.105], ["M9", 195.099, 110.705], ["M9", 195.099, 112.305], ["M9", 195.099, 113.905], ["M9", 195.099, 149.505], ["M9", 195.099, 151.305], ["M9", 195.099, 153.105], ["M9", 195.099, 154.905], ["M9", 195.099, 156.705], ["M9", 195.099, 158.505], ["M9", 195.099, 160.305], ["M9", 195.099, 162.105], ["M9", 195.099, 163.905], ["M9", 195.099, 199.505], ["M9", 195.099, 201.305], ["M9", 195.099, 203.105], ["M9", 195.099, 204.905], ["M9", 195.099, 206.705], ["M9", 195.099, 208.505], ["M9", 195.099, 210.305], ["M9", 195.099, 212.105], ["M9", 195.099, 213.905], ["M9", 205.766, 2.951], ["M9", 205.766, 4.777], ["M9", 205.766, 6.602], ["M9", 205.766, 8.428], ["M9", 205.766, 10.254], ["M9", 205.766, 12.079], ["M9", 205.766, 13.905], ["M9", 205.766, 49.505], ["M9", 205.766, 51.105], ["M9", 205.766, 52.705], ["M9", 205.766, 54.305], ["M9", 205.766, 55.905], ["M9", 205.766, 57.505], ["M9", 205.766, 59.105], ["M9", 205.766, 60.705], ["M9", 205.766, 62.305], ["M9", 205.766, 63.905], ["M9", 205.766, 99.505], ["M9", 205.766, 101.105], ["M9", 205.766, 102.705], ["M9", 205.766, 104.305], ["M9", 205.766, 105.905], ["M9", 205.766, 107.505], ["M9", 205.766, 109.105], ["M9", 205.766, 110.705], ["M9", 205.766, 112.305], ["M9", 205.766, 113.905], ["M9", 205.766, 149.505], ["M9", 205.766, 151.305], ["M9", 205.766, 153.105], ["M9", 205.766, 154.905], ["M9", 205.766, 156.705], ["M9", 205.766, 158.505], ["M9", 205.766, 160.305], ["M9", 205.766, 162.105], ["M9", 205.766, 163.905], ["M9", 205.766, 199.505], ["M9", 205.766, 201.305], ["M9", 205.766, 203.105], ["M9", 205.766, 204.905], ["M9", 205.766, 206.705], ["M9", 205.766, 208.505], ["M9", 205.766, 210.305], ["M9", 205.766, 212.105], ["M9", 205.766, 213.905], ["M9", 249.615, 2.951], ["M9", 249.615, 4.777], ["M9", 249.615, 6.602], ["M9", 249.615, 8.428], ["M9", 249.615, 10.254], ["M9", 249.615, 12.079], ["M9", 249.615, 13.905], ["M9", 249.615, 49.505], ["M9", 249.615, 51.105], ["M9", 249.615, 52.705], ["M9", 249.615, 54.305], ["M9", 249.615, 55.905], ["M9", 249.615, 57.505], ["M9", 249.615, 59.105], ["M9", 249.615, 60.705], ["M9", 249.615, 62.305], ["M9", 249.615, 63.905], ["M9", 249.615, 99.505], ["M9", 249.615, 101.105], ["M9", 249.615, 102.705], ["M9", 249.615, 104.305], ["M9", 249.615, 105.905], ["M9", 249.615, 107.505], ["M9", 249.615, 109.105], ["M9", 249.615, 110.705], ["M9", 249.615, 112.305], ["M9", 249.615, 113.905], ["M9", 249.615, 149.505], ["M9", 249.615, 151.305], ["M9", 249.615, 153.105], ["M9", 249.615, 154.905], ["M9", 249.615, 156.705], ["M9", 249.615, 158.505], ["M9", 249.615, 160.305], ["M9", 249.615, 162.105], ["M9", 249.615, 163.905], ["M9", 249.615, 199.505], ["M9", 249.615, 201.305], ["M9", 249.615, 203.105], ["M9", 249.615, 204.905], ["M9", 249.615, 206.705], ["M9", 249.615, 208.505], ["M9", 249.615, 210.305], ["M9", 249.615, 212.105], ["M9", 249.615, 213.905], ["M9", 256.392, 2.951], ["M9", 256.392, 4.777], ["M9", 256.392, 6.602], ["M9", 256.392, 8.428], ["M9", 256.392, 10.254], ["M9", 256.392, 12.079], ["M9", 256.392, 13.905], ["M9", 256.392, 49.505], ["M9", 256.392, 51.105], ["M9", 256.392, 52.705], ["M9", 256.392, 54.305], ["M9", 256.392, 55.905], ["M9", 256.392, 57.505], ["M9", 256.392, 59.105], ["M9", 256.392, 60.705], ["M9", 256.392, 62.305], ["M9", 256.392, 63.905], ["M9", 256.392, 99.505], ["M9", 256.392, 101.105], ["M9", 256.392, 102.705], ["M9", 256.392, 104.305], ["M9", 256.392, 105.905], ["M9", 256.392, 107.505], ["M9", 256.392, 109.105], ["M9", 256.392, 110.705], ["M9", 256.392, 112.305], ["M9", 256.392, 113.905], ["M9", 256.392, 149.505], ["M9", 256.392, 151.305], ["M9", 256.392, 153.105], ["M9", 256.392, 154.905], ["M9", 256.392, 156.705], ["M9", 256.392, 158.505], ["M9", 256.392, 160.305], ["M9", 256.392, 162.105], ["M9", 256.392, 163.905], ["M9", 256.392, 199.505], ["M9", 256.392, 201.305], ["M9", 256.392, 203.105], ["M9", 256.392, 204.905], ["M9", 256.392, 206.705], ["M9", 256.392, 208.505], ["M9", 256.392, 210.305], ["M9", 256.392, 212.105], ["M9", 256.392, 213.905], ["M9", 298.377, 2.951], ["M9", 298.377, 4.777], ["M9", 298.377, 6.602], ["M9", 298.377, 8.428], ["M9", 298.377, 10.254], ["M9", 298.377, 12.079], ["M9", 298.377, 13.905], ["M9", 298.377, 49.505], ["M9", 298.377, 51.105], ["M9", 298.377, 52.705], ["M9", 298.377, 54.305], ["M9", 298.377, 55.905], ["M9", 298.377, 57.505], ["M9", 298.377, 59.105], ["M9", 298.377, 60.705], ["M9", 298.377, 62.305], ["M9", 298.377, 63.905], ["M9", 298.377, 99.505], ["M9", 298.377, 101.105], ["M9", 298.377, 102.705], ["M9", 298.377, 104.305], ["M9", 298.377, 105.905], ["M9", 298.377, 107.505], ["M9", 298.377, 109.105], ["M9", 298.377, 110.705], ["M9", 298.377, 112.305], ["M9", 298.377, 113.905], ["M9", 298.377, 149.505], ["M9", 298.377, 151.305], ["M9", 298.377, 153.105], ["M9", 298.377, 154.905], ["M9", 298.377, 156.705], ["M9", 298.377, 158.505], ["M9", 298.377, 160.305], ["M9", 298.377, 162.105], ["M9", 298.377, 163.905], ["M9", 298.377, 199.505], ["M9", 298.377, 201.305], ["M9", 298.377, 203.105], ["M9", 298.377, 204.905], ["M9", 298.377, 206.705], ["M9", 298.377, 208.505], ["M9", 298.377, 210.305], ["M9", 298.377, 212.105], ["M9", 298.377, 213.905], ["M9", 305.154, 2.951], ["M9", 305.154, 4.777], ["M9", 305.154, 6.602], ["M9", 305.154, 8.428], ["M9", 305.154, 10.254], ["M9", 305.154, 12.079], ["M9", 305.154, 13.905], ["M9", 305.154, 49.505], ["M9", 305.154, 51.105], ["M9", 305.154, 52.705], ["M9", 305.154, 54.305], ["M9", 305.154, 55.905], ["M9", 305.154, 57.505], ["M9", 305.154, 59.105], ["M9", 305.154, 60.705], ["M9", 305.154, 62.305], ["M9", 305.154, 63.905], ["M9", 305.154, 99.505], ["M9", 305.154, 101.105], ["M9", 305.154, 102.705], ["M9", 305.154, 104.305], ["M9", 305.154, 105.905], ["M9", 305.154, 107.505], ["M9", 305.154, 109.105], ["M9", 305.154, 110.705], ["M9", 305.154, 112.305], ["M9", 305.154, 113.905], ["M9", 305.154, 149.505], ["M9", 305.154, 151.305], ["M9", 305.154, 153.105], ["M9", 305.154, 154.905], ["M9", 305.154, 156.705], ["M9", 305.154, 158.505], ["M9", 305.154, 160.305], ["M9", 305.154, 162.105], ["M9", 305.154, 163.905], ["M9", 305.154, 199.505], ["M9", 305.154, 201.305], ["M9", 305.154, 203.105], ["M9", 305.154, 204.905], ["M9", 305.154, 206.705], ["M9", 305.154, 208.505], ["M9", 305.154, 210.305], ["M9", 305.154, 212.105], ["M9", 305.154, 213.905], ["M9", 345.458, 2.951], ["M9", 345.458, 4.777], ["M9", 345.458, 6.602], ["M9", 345.458, 8.428], ["M9", 345.458, 10.254], ["M9", 345.458, 12.079], ["M9", 345.458, 13.905], ["M9", 345.458, 49.505], ["M9", 345.458, 51.105], ["M9", 345.458, 52.705], ["M9", 345.458, 54.305], ["M9", 345.458, 55.905], ["M9", 345.458, 57.505], ["M9", 345.458, 59.105], ["M9", 345.458, 60.705], ["M9", 345.458, 62.305], ["M9", 345.458, 63.905], ["M9", 345.458, 99.505], ["M9", 345.458, 101.105], ["M9", 345.458, 102.705], ["M9", 345.458, 104.305], ["M9", 345.458, 105.905], ["M9", 345.458, 107.505], ["M9", 345.458, 109.105], ["M9", 345.458, 110.705], ["M9", 345.458, 112.305], ["M9", 345.458, 113.905], ["M9", 345.458, 149.505], ["M9", 345.458, 151.305], ["M9", 345.458, 153.105], ["M9", 345.458, 154.905], ["M9", 345.458, 156.705], ["M9", 345.458, 158.505], ["M9", 345.458, 160.305], ["M9", 345.458, 162.105], ["M9", 345.458, 163.905], ["M9", 345.458, 199.505], ["M9", 345.458, 201.305], ["M9", 345.458, 203.105], ["M9", 345.458, 204.905], ["M9", 345.458, 206.705], ["M9", 345.458, 208.505], ["M9", 345.458, 210.305], ["M9", 345.458, 212.105], ["M9", 345.458, 213.905]]
sources.VSS = [["M9", 26.148, 24.505], ["M9", 26.148, 26.105], ["M9", 26.148, 27.705], ["M9", 26.148, 29.305], ["M9", 26.148, 30.905], ["M9", 26.148, 32.505], ["M9", 26.148, 34.105], ["M9", 26.148, 35.705], ["M9", 26.148, 37.305], ["M9", 26.148, 38.905], ["M9", 26.148, 74.505], ["M9", 26.148, 76.105], ["M9", 26.148, 77.705], ["M9", 26.148, 79.305], ["M9", 26.148, 80.905], ["M9", 26.148, 82.505], ["M9", 26.148, 84.105], ["M9", 26.148, 85.705], ["M9", 26.148, 87.305], ["M9", 26.148, 88.905], ["M9", 26.148, 124.505], ["M9", 26.148, 126.305], ["M9", 26.148, 128.105], ["M9", 26.148, 129.905], ["M9", 26.148, 131.705], ["M9", 26.148, 133.505], ["M9", 26.148, 135.305], ["M9", 26.148, 137.105], ["M9", 26.148, 138.905], ["M9", 26.148, 174.505], ["M9", 26.148, 176.305], ["M9", 26.148, 178.105], ["M9", 26.148, 179.905], ["M9", 26.148, 181.705], ["M9", 26.148, 183.505], ["M9", 26.148, 185.305], ["M9", 26.148, 187.105], ["M9", 26.148, 188.905], ["M9", 26.148, 224.505], ["M9", 26.148, 226.331], ["M9", 26.148, 228.156], ["M9", 26.148, 229.982], ["M9", 26.148, 231.808], ["M9", 26.148, 233.633], ["M9", 26.148, 235.459], ["M9", 32.925, 24.505], ["M9", 32.925, 26.105], ["M9", 32.925, 27.705], ["M9", 32.925, 29.305], ["M9", 32.925, 30.905], ["M9", 32.925, 32.505], ["M9", 32.925, 34.105], ["M9", 32.925, 35.705], ["M9", 32.925, 37.305], ["M9", 32.925, 38.905], ["M9", 32.925, 74.505], ["M9", 32.925, 76.105], ["M9", 32.925, 77.705], ["M9", 32.925, 79.305], ["M9", 32.925, 80.905], ["M9", 32.925, 82.505], ["M9", 32.925, 84.105], ["M9", 32.925, 85.705], ["M9", 32.925, 87.305], ["M9", 32.925, 88.905], ["M9", 32.925, 124.505], ["M9", 32.925, 126.305], ["M9", 32.925, 128.105], ["M9", 32.925, 129.905], ["M9", 32.925, 131.705], ["M9", 32.925, 133.505], ["M9", 32.925, 135.305], ["M9", 32.925, 137.105], ["M9", 32.925, 138.905], ["M9", 32.925, 174.505], ["M9", 32.925, 176.305], ["M9", 32.925, 178.105], ["M9", 32.925, 179.905], ["M9", 32.925, 181.705], ["M9", 32.925, 183.505], ["M9", 32.925, 185.305], ["M9", 32.925, 187.105], ["M9", 32.925, 188.905], ["M9", 32.925, 224.505], ["M9", 32.925, 226.331], ["M9", 32.925, 228.156], ["M9", 32.925, 229.982], ["M9", 32.925, 231.808], ["M9", 32.925, 233.633], ["M9", 32.925, 235.459], ["M9", 74.890, 24.505], ["M9", 74.890, 26.105], ["M9", 74.890, 27.705], ["M9", 74.890, 29.305], ["M9", 74.890, 30.905], ["M9", 74.890, 32.505], ["M9", 74.890, 34.105], ["M9", 74.890, 35.705], ["M9", 74.890, 37.305], ["M9", 74.890, 38.905], ["M9", 74.890, 74.505], ["M9", 74.890, 76.105], ["M9", 74.890, 77.705], ["M9", 74.890, 79.305], ["M9", 74.890, 80.905], ["M9", 74.890, 82.505], ["M9", 74.890, 84.105], ["M9", 74.890, 85.705], ["M9", 74.890, 87.305], ["M9", 74.890, 88.905], ["M9", 74.890, 124.505], ["M9", 74.890, 126.305], ["M9", 74.890, 128.105], ["M9", 74.890, 129.905], ["M9", 74.890, 131.705], ["M9", 74.890, 133.505], ["M9", 74.890, 135.305], ["M9", 74.890, 137.105], ["M9", 74.890, 138.905], ["M9", 74.890, 174.505], ["M9", 74.890, 176.305], ["M9", 74.890, 178.105], ["M9", 74.890, 179.905], ["M9", 74.890, 181.705], ["M9", 74.890, 183.505], ["M9", 74.890, 185.305], ["M9", 74.890, 187.105], ["M9", 74.890, 188.905], ["M9", 74.890, 224.505], ["M9", 74.890, 226.331], ["M9", 74.890, 228.156], ["M9", 74.890, 229.982], ["M9", 74.890, 231.808], ["M9", 74.890, 233.633], ["M9", 74.890, 235.459], ["M9", 81.667, 24.505], ["M9", 81.667, 26.105], ["M9", 81.667, 27.705], ["M9", 81.667, 29.305], ["M9", 81.667, 30.905], ["M9", 81.667, 32.505], ["M9", 81.667, 34.105], ["M9", 81.667, 35.705], ["M9", 81.667, 37.305], ["M9", 81.667, 38.905], ["M9", 81.667, 74.505], ["M9", 81.667, 76.105], ["M9", 81.667, 77.705], ["M9", 81.667, 79.305], ["M9", 81.667, 80.905], ["M9", 81.667, 82.505], ["M9", 81.667, 84.105], ["M9", 81.667, 85.705], ["M9", 81.667, 87.305], ["M9", 81.667, 88.905], ["M9", 81.667, 124.505], ["M9", 81.667, 126.305], ["M9", 81.667, 128.105], ["M9", 81.667, 129.905], ["M9", 81.667, 131.705], ["M9", 81.667, 133.505], ["M9", 81.667, 135.305], ["M9", 81.667, 137.105], ["M9", 81.667, 138.905], ["M9", 81.667, 174.505], ["M9", 81.667, 176.305], ["M9", 81.667, 178.105], ["M9", 81.667, 179.905], ["M9", 81.667, 181.705], ["M9", 81.667, 183.505], ["M9", 81.667, 185.305], ["M9", 81.667, 187.105], ["M9", 81.667, 188.905], ["M9", 81.667, 224.505], ["M9", 81.667, 226.331], ["M9", 81.667, 228.156], ["M9", 81.667, 229.982], ["M9", 81.667, 231.808], ["M9", 81.667, 233.633], ["M9", 81.667, 235.459], ["M9", 125.518, 24.505], ["M9", 125.518, 26.105], ["M9", 125.518, 27.705], ["M9", 125.518, 29.305], ["M9", 125.518, 30.905], ["M9", 125.518, 32.505], ["M9", 125.518, 34.105], ["M9", 125.518, 35.705], ["M9", 125.518, 37.305], ["M9", 125.518, 38.905], ["M9", 125.518, 74.505], ["M9", 125.518, 76.105], ["M9", 125.518, 77.705], ["M9", 125.518, 79.305], ["M9", 125.518, 80.905], ["M9", 125.518, 82.505], ["M9", 125.518, 84.105], ["M9", 125.518, 85.705], ["M9", 125.518, 87.305], ["M9", 125.518, 88.905], ["M9", 125.518, 124.505], ["M9", 125.518, 126.305], ["M9", 125.518, 128.105], ["M9", 125.518, 129.905], ["M9", 125.518, 131.705], ["M9", 125.518, 133.505], ["M9", 125.518, 135.305], ["M9", 125.518, 137.105], ["M9", 125.518, 138.905], ["M9", 125.518, 174.505], ["M9", 125.518, 176.305], ["M9", 125.518, 178.105], ["M9", 125.518, 179.905], ["M9", 125.518, 181.705], ["M9", 125.518, 183.505], ["M9", 125.518, 185.305], ["M9", 125.518, 187.105], ["M9", 125.518, 188.905], ["M9", 125.518, 224.505], ["M9", 125.518, 226.331], ["M9", 125.518, 228.156], ["M9", 125.518, 229.982], ["M9", 125.518, 231.808], ["M9", 125.518, 233.633], ["M9", 125.518, 235.459], ["M9", 169.850, 24.505], ["M9", 169.850, 26.105], ["M9", 169.850, 27.705], ["M9", 169.850, 29.305], ["M9", 169.850, 30.905], ["M9", 169.850, 32.505], ["M9", 169.850, 34.105], ["M9", 169.850, 35.705], ["M9", 169.850, 37.305], ["M9", 169.850, 38.905], ["M9", 169.850, 74.505], ["M9", 169.850, 76.105], ["M9", 169.850, 77.705], ["M9", 169.850, 79.305], ["M9", 169.850, 80.905], ["M9", 169.850, 82.505], ["M9", 169.850, 84.105], ["M9", 169.850, 85.705], ["M9", 169.850, 87.305], ["M9", 169.850, 88.905], ["M9", 169.850, 124.505], ["M9", 169.850, 126.305], ["M9", 169.850, 128.105], ["M9", 169.850, 129.905], ["M9", 169.850, 131.705], ["M9", 169.850, 133.505], ["M9", 169.850, 135.305], ["M9", 169.850, 137.105], ["M9", 169.850, 138.905], ["M9", 169.850, 174.505], ["M9", 169.850, 176.305], ["M9", 169.850, 178.105], ["M9", 169.850, 179.905], ["M9", 169.850, 181.705], ["M9", 169.850, 183.505], ["M9", 169.850, 185.305], ["M9", 169.850, 187.105], ["M9", 169.850, 188.905], ["M9", 169.850, 224.505], ["M9", 169.850, 226.331], ["M9", 169.850, 228.156], ["M9", 169.850, 229.982], ["M9", 169.850, 231.808], ["M9", 169.850, 233.633], ["M9", 169.850, 235.459], ["M9", 176.564, 24.505], ["M9", 176.564, 26.105], ["M9", 176.564, 27.705], ["M9", 176.564, 29.305], ["M9", 176.564, 30.905], ["M9", 176.564, 32.505], ["M9", 176.564, 34.105], ["M9", 176.564, 35.705], ["M9", 176.564, 37.305], ["M9", 176.564, 38.905], ["M9", 176.564, 74.505], ["M9", 176.564, 76.105], ["M9", 176.564, 77.705], ["M9", 176.564, 79.305], ["M9", 176.564, 80.905], ["M9", 176.564, 82.505], ["M9", 176.564, 84.105], ["M9", 176.564, 85.705], ["M9", 176.564, 87.305], ["M9", 176.564, 88.905], ["M9", 176.564, 124.505], ["M9", 176.564, 126.305], ["M9", 176.564, 128.105], ["M9", 176.564, 129.905], ["M9", 176.564, 131.705], ["M9", 176.564, 133.505], ["M9", 176.564, 135.305], ["M9", 176.564, 137.105], ["M9", 176.564, 138.905], ["M9", 176.564, 174.505], ["M9", 176.564, 176.305], ["M9", 176.564, 178.105], ["M9", 176.564, 179.905], ["M9", 176.564, 181.705], ["M9", 176.564, 183.505], ["M9", 176.564, 185.305], ["M9", 176.564, 187.105], ["M9", 176.564, 188.905], ["M9", 176.564, 224.505], ["M9", 176.564, 226.331], ["M9", 176.564, 228.156], ["M9", 176.564, 229.982], ["M9", 176.564, 231.808], ["M9", 176.564, 233.633], ["M9", 176.564, 235.459], ["M9", 224.065, 24.505], ["M9", 224.065, 26.105], ["M9", 224.065, 27.705], ["M9", 224.065, 29.305], ["M9", 224.065, 30.905], ["M9", 224.065, 32.505], ["M9", 224.065, 34.105], ["M9", 224.065, 35.705], ["M9", 224.065, 37.305], ["M9", 224.065, 38.905], ["M9", 224.065, 74.505], ["M9", 224.065, 76.105], ["M9", 224.065, 77.705], ["M9", 224.065, 79.305], ["M9", 224.065, 80.905], ["M9", 224.065, 82.505], ["M9", 224.065, 84.105], ["M9", 224.065, 85.705], ["M9", 224.065, 87.305], ["M9", 224.065, 88.905], ["M9", 224.065, 124.505], ["M9", 224.065, 126.305], ["M9", 224.065, 128.105], ["M9", 224.065, 129.905], ["M9", 224.065, 131.705], ["M9", 224.065, 133.505], ["M9", 224.065, 135.305], ["M9", 224.065, 137.105], ["M9", 224.065, 138.905], ["M9", 224.065, 174.505], ["M9", 224.065, 176.305], ["M9", 224.065, 178.105], ["M9", 224.065, 179.905], ["M9", 224.065, 181.705], ["M9", 224.065, 183.505], ["M9", 224.065, 185.305], ["M9", 224.065, 187.105], ["M9", 224.065, 188.905], ["M9", 224.065, 224.505], ["M9", 224.065, 226.331], ["M9", 224.065, 228.156], ["M9", 224.065, 229.982], ["M9", 224.065, 231.808], ["M9", 224.065, 233.633], ["M9", 224.065, 235.459], ["M9", 230.842, 24.505], ["M9", 230.842, 26.105], ["M9", 230.842, 27.705], ["M9", 230.842, 29.305], ["M9", 230.842, 30.905], ["M9", 230.842, 32.505], ["M9", 230.842, 34.105], ["M9", 230.842, 35.705], ["M9", 230.842, 37.305], ["M9", 230.842, 38.905], ["M9", 230.842, 74.505], ["M9", 230.842, 76.105], ["M9", 230.842, 77.705], ["M9", 230.842, 79.305], ["M9", 230.842, 80.905], ["M9", 230.842, 82.505], ["M9", 230.842, 84.105], ["M9", 230.842, 85.705], ["M9", 230.842, 87.305], ["M9", 230.842, 88.905], ["M9", 230.842, 124.505], ["M9", 230.842, 126.305], ["M9", 230.842, 128.105], ["M9", 230.842, 129.905], ["M9", 230.842, 131.705], ["M9", 230.842, 133.505], ["M9", 230.842, 135.305], ["M9", 230.842, 137.105], ["M9", 230.842, 138.905], ["M9", 230.842, 174.505], ["M9", 230.842, 176.305], ["M9", 230.842, 178.105], ["M9", 230.842, 179.905], ["M9", 230.842, 181.705], ["M9", 230.842, 183.505], ["M9", 230.842, 185.305], ["M9", 230.842, 187.105], ["M9", 230.842, 188.905], ["M9", 230.842, 224.505], ["M9", 230.842, 226.331], ["M9", 230.842, 228.156], ["M9", 230.842, 229.982], ["M9", 230.842, 231.808], ["M9", 230.842, 233.633], ["M9", 230.842, 235.459], ["M9", 272.827, 24.505], ["M9", 272.827, 26.105], ["M9", 272.827, 27.705], ["M9", 272.827, 29.305], ["M9", 272.827, 30.905], ["M9", 272.827, 32.505], ["M9", 272.827, 34.105], ["M9", 272.827, 35.705], ["M9", 272.827, 37.305], ["M9", 272.827, 38.905], ["M9", 272.827, 74.505], ["M9", 272.827, 76.105], ["M9", 272.827, 77.705], ["M9", 272.827, 79.305], ["M9", 272.827, 80.905], ["M9", 272.827, 82.505], ["M9", 272.827, 84.105], ["M9", 272.827, 85.705], ["M9", 272.827, 87.305], ["M9", 272.827, 88.905], ["M9", 272.827, 124.505], ["M9", 272.827, 126.305], ["M9", 272.827, 128.105], ["M9", 272.827, 129.905], ["M9", 272.827, 131.705], ["M9", 272.827, 133.505], ["M9", 272.827, 135.305], ["M9", 272.827, 137.105], ["M9", 272.827, 138.905], ["M9", 272.827, 174.505], ["M9", 272.827, 176.305], ["M9", 272.827, 178.105], ["M9", 272.827, 179.905], ["M9", 272.827, 181.705], ["M9", 272.827, 183.505], ["M9", 272.827, 185.305], ["M9", 272.827, 187.105], ["M9", 272.827, 188.905], ["M9", 272.827, 224.505], ["M9", 272.827, 226.331], ["M9", 272.827, 228.156], ["M9", 272.827, 229.982], ["M9", 272.827, 231.808], ["M9", 272.827, 233.633], ["M9", 272.827, 235.459], ["M9", 279.604, 24.505], ["M9", 279.604, 26.105], ["M9", 279.604, 27.705], ["M9", 279.604, 29.305], ["M9", 279.604, 30.905], ["M9", 279.604, 32.505], ["M9", 279.604, 34.105], ["M9", 279.604, 35.705], ["M9", 279.604, 37.305], ["M9", 279.604, 38.905], ["M9", 279.604, 74.505], ["M9", 279.604, 76.105], ["M9", 279.604, 77.705], ["M9", 279.604, 79.305], ["M9", 279.604, 80.905], ["M9", 279.604, 82.505], ["M9", 279.604, 84.105], ["M9", 279.604, 85.705], ["M9", 279.604, 87.305], ["M9", 279.604, 88.905], ["M9", 279.604, 124.505], ["M9", 279.604, 126.305], ["M9", 279.604, 128.105], ["M9", 279.604, 129.905], ["M9", 279.604, 131.705], ["M9", 279.604, 133.505], ["M9", 279.604, 135.305], ["M9", 279.604, 137.105], ["M9", 279.604, 138.905], ["M9", 279.604, 174.505], ["M9", 279.604, 176.305], ["M9", 279.604, 178.105], ["M9", 279.604, 179.905], ["M9", 279.604, 181.705], ["M9", 279.604, 183.505], ["M9", 279.604, 185.305], ["M9", 279.604, 187.105], ["M9", 279.604, 188.905], ["M9", 279.604, 224.505], ["M9", 279.604, 226.331], ["M9", 279.604, 228.156], ["M9", 279.604, 229.982], ["M9", 279.604, 231.808], ["M9", 279.604, 233.633], ["M9", 279.604, 235.459], ["M9", 321.589, 24.505], ["M9", 321.589, 26.105], ["M9", 321.589, 27.705], ["M9", 321.589, 29.305], ["M9", 321.589, 30.905], ["M9", 321.589, 32.505], ["M9", 321.589, 34.105], ["M9", 321.589, 35.705], ["M9", 321.589, 37.305], ["M9", 321.589, 38.905], ["M9", 321.589, 74.505], ["M9", 321.589, 76.105], ["M9", 321.589, 77.705], ["M9", 321.589, 79.305], ["M9", 321.589, 80.905], ["M9", 321.589, 82.505], ["M9", 321.589, 84.105], ["M9", 321.589, 85.705], ["M9", 321.589, 87.305], ["M9", 321.589, 88.905], ["M9", 321.589, 124.505], ["M9", 321.589, 126.305], ["M9", 321.589, 128.105], ["M9", 321.589, 129.905], ["M9", 321.589, 131.705], ["M9", 321.589, 133.505], ["M9", 321.589, 135.305], ["M9", 321.589, 137.105], ["M9", 321.589, 138.905], ["M9", 321.589, 174.505], ["M9", 321.589, 176.305], ["M9", 321.589, 178.105], ["M9", 321.589, 179.905], ["M9", 321.589, 181.705], ["M9", 321.589, 183.505], ["M9", 321.589, 185.305], ["M9", 321.589, 187.105], ["M9", 321.589, 188.905], ["M9", 321.589, 224.505], ["M9", 321.589, 226.331], ["M9", 321.589, 228.156], ["M9", 321.589, 229.982], ["M9", 321.589, 231.808], ["M9", 321.589, 233.633], ["M9", 321.589, 235.459], ["M9", 328.366, 24.505], ["M9", 328.366, 26.105], ["M9", 328.366, 27.705], ["M9", 328.366, 29.305], ["M9", 328.366, 30.905], ["M9", 328.366, 32.505], ["M9", 328.366, 34.105], ["M9", 328.366, 35.705], ["M9", 328.366, 37.305], ["M9", 328.366, 38.905], ["M9", 328.366, 74.505], ["M9", 328.366, 76.105], ["M9", 328.366, 77.705], ["M9", 328.366, 79.305], ["M9", 328.366, 80.905], ["M9", 328.366, 82.505], ["M9", 328.366, 84.105], ["M9", 328.366, 85.705], ["M9", 328.366, 87.305], ["M9", 328.366, 88.905], ["M9", 328.366, 124.505], ["M9", 328.366, 126.305], ["M9", 328.366, 128.105], ["M9", 328.366, 129.905], ["M9", 328.366, 131.705], ["M9", 328.366, 133.505], ["M9", 328.366, 135.305], ["M9", 328.366, 137.105], ["M9", 328.366, 138.905], ["M9", 328.366, 174.505], ["M9", 328.366, 176.305], ["M9", 328.366, 178.105], ["M9", 328.366, 179.905], ["M9", 328.366, 181.705], ["M9", 328.366, 183.505], ["M9", 328.366, 185.305], ["M9", 328.366, 187.105], ["M9", 328.366, 188.905], ["M9", 328.366, 224.505], ["M9", 328.366, 226.331], ["M9", 328.366, 228.156], ["M9", 328.366, 229.982], ["M9", 328.366, 231.808], ["M9", 328.366, 233.633], ["M9", 328.366, 235.459]]
