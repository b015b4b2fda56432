# Feed points of the centred bump pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 36.902, 2.951], ["M9", 36.902, 4.777], ["M9", 36.902, 6.602], ["M9", 36.902, 8.428], ["M9", 36.902, 10.254], ["M9", 36.902, 12.079], ["M9", 36.902, 13.905], ["M9", 36.902, 49.505], ["M9", 36.902, 51.105], ["M9", 36.902, 52.705], ["M9", 36.902, 54.305], ["M9", 36.902, 55.905], ["M9", 36.902, 57.505], ["M9", 36.902, 59.105], ["M9", 36.902, 60.705], ["M9", 36.902, 62.305], ["M9", 36.902, 63.905], ["M9", 36.902, 99.505], ["M9", 36.902, 101.105], ["M9", 36.902, 102.705], ["M9", 36.902, 104.305], ["M9", 36.902, 105.905], ["M9", 36.902, 107.505], ["M9", 36.902, 109.105], ["M9", 36.902, 110.705], ["M9", 36.902, 112.305], ["M9", 36.902, 113.905], ["M9", 36.902, 149.505], ["M9", 36.902, 151.305], ["M9", 36.902, 153.105], ["M9", 36.902, 154.905], ["M9", 36.902, 156.705], ["M9", 36.902, 158.505], ["M9", 36.902, 160.305], ["M9", 36.902, 162.105], ["M9", 36.902, 163.905], ["M9", 36.902, 199.505], ["M9", 36.902, 201.305], ["M9", 36.902, 203.105], ["M9", 36.902, 204.905], ["M9", 36.902, 206.705], ["M9", 36.902, 208.505], ["M9", 36.902, 210.305], ["M9", 36.902, 212.105], ["M9", 36.902, 213.905], ["M9", 44.290, 2.951], ["M9", 44.290, 4.777], ["M9", 44.290, 6.602], ["M9", 44.290, 8.428], ["M9", 44.290, 10.254], ["M9", 44.290, 12.079], ["M9", 44.290, 13.905], ["M9", 44.290, 49.505], ["M9", 44.290, 51.105], ["M9", 44.290, 52.705], ["M9", 44.290, 54.305], ["M9", 44.290, 55.905], ["M9", 44.290, 57.505], ["M9", 44.290, 59.105], ["M9", 44.290, 60.705], ["M9", 44.290, 62.305], ["M9", 44.290, 63.905], ["M9", 44.290, 99.505], ["M9", 44.290, 101.105], ["M9", 44.290, 102.705], ["M9", 44.290, 104.305], ["M9", 44.290, 105.905], ["M9", 44.290, 107.505], ["M9", 44.290, 109.105], ["M9", 44.290, 110.705], ["M9", 44.290, 112.305], ["M9", 44.290, 113.905], ["M9", 44.290, 149.505], ["M9", 44.290, 151.305], ["M9", 44.290, 153.105], ["M9", 44.290, 154.905], ["M9", 44.290, 156.705], ["M9", 44.290, 158.505], ["M9", 44.290, 160.305], ["M9", 44.290, 162.105], ["M9", 44.290, 163.905], ["M9", 44.290, 199.505], ["M9", 44.290, 201.305], ["M9", 44.290, 203.105], ["M9", 44.290, 204.905], ["M9", 44.290, 206.705], ["M9", 44.290, 208.505], ["M9", 44.290, 210.305], ["M9", 44.290, 212.105], ["M9", 44.290, 213.905], ["M9", 85.644, 2.951], ["M9", 85.644, 4.777], ["M9", 85.644, 6.602], ["M9", 85.644, 8.428], ["M9", 85.644, 10.254], ["M9", 85.644, 12.079], ["M9", 85.644, 13.905], ["M9", 85.644, 49.505], ["M9", 85.644, 51.105], ["M9", 85.644, 52.705], ["M9", 85.644, 54.305], ["M9", 85.644, 55.905], ["M9", 85.644, 57.505], ["M9", 85.644, 59.105], ["M9", 85.644, 60.705], ["M9", 85.644, 62.305], ["M9", 85.644, 63.905], ["M9", 85.644, 99.505], ["M9", 85.644, 101.105], ["M9", 85.644, 102.705], ["M9", 85.644, 104.305], ["M9", 85.644, 105.905], ["M9", 85.644, 107.505], ["M9", 85.644, 109.105], ["M9", 85.644, 110.705], ["M9", 85.644, 112.305], ["M9", 85.644, 113.905], ["M9", 85.644, 149.505], ["M9", 85.644, 151.305], ["M9", 85.644, 153.105], ["M9", 85.644, 154.905], ["M9", 85.644, 156.705], ["M9", 85.644, 158.505], ["M9", 85.644, 160.305], ["M9", 85.644, 162.105], ["M9", 85.644, 163.905], ["M9", 85.644, 199.505], ["M9", 85.644, 201.305], ["M9", 85.644, 203.105], ["M9", 85.644, 204.905], ["M9", 85.644, 206.705], ["M9", 85.644, 208.505], ["M9", 85.644, 210.305], ["M9", 85.644, 212.105], ["M9", 85.644, 213.905], ["M9", 93.042, 2.951], ["M9", 93.042, 4.777], ["M9", 93.042, 6.602], ["M9", 93.042, 8.428], ["M9", 93.042, 10.254], ["M9", 93.042, 12.079], ["M9", 93.042, 13.905], ["M9", 93.042, 49.505], ["M9", 93.042, 51.105], ["M9", 93.042, 52.705], ["M9", 93.042, 54.305], ["M9", 93.042, 55.905], ["M9", 93.042, 57.505], ["M9", 93.042, 59.105], ["M9", 93.042, 60.705], ["M9", 93.042, 62.305], ["M9", 93.042, 63.905], ["M9", 93.042, 99.505], ["M9", 93.042, 101.105], ["M9", 93.042, 102.705], ["M9", 93.042, 104.305], ["M9", 93.042, 105.905], ["M9", 93.042, 107.505], ["M9", 93.042, 109.105], ["M9", 93.042, 110.705], ["M9", 93.042, 112.305], ["M9", 93.042, 113.905], ["M9", 93.042, 149.505], ["M9", 93.042, 151.305], ["M9", 93.042, 153.105], ["M9", 93.042, 154.905], ["M9", 93.042, 156.705], ["M9", 93.042, 158.505], ["M9", 93.042, 160.305], ["M9", 93.042, 162.105], ["M9", 93.042, 163.905], ["M9", 93.042, 199.505], ["M9", 93.042, 201.305], ["M9", 93.042, 203.105], ["M9", 93.042, 204.905], ["M9", 93.042, 206.705], ["M9", 93.042, 208.505], ["M9", 93.042, 210.305], ["M9", 93.042, 212.105], ["M9", 93.042, 213.905], ["M9", 97.956, 48.905], ["M9", 97.956, 49.316], ["M9", 97.956, 49.726], ["M9", 97.956, 50.137], ["M9", 97.956, 50.547], ["M9", 97.956, 50.958], ["M9", 97.956, 51.368], ["M9", 97.956, 51.779], ["M9", 97.956, 52.189], ["M9", 97.956, 52.600], ["M9", 97.956, 53.010], ["M9", 97.956, 53.421], ["M9", 97.956, 53.831], ["M9", 97.956, 54.242], ["M9", 97.956, 54.652], ["M9", 97.956, 55.063], ["M9", 97.956, 55.473], ["M9", 97.956, 55.884], ["M9", 97.956, 56.294], ["M9", 97.956, 56.705], ["M9", 97.956, 57.116], ["M9", 97.956, 57.526], ["M9", 97.956, 57.937], ["M9", 97.956, 58.347], ["M9", 97.956, 58.758], ["M9", 97.956, 59.168], ["M9", 97.956, 59.579], ["M9", 97.956, 59.989], ["M9", 97.956, 60.400], ["M9", 97.956, 60.810], ["M9", 97.956, 61.221], ["M9", 97.956, 61.631], ["M9", 97.956, 62.042], ["M9", 97.956, 62.452], ["M9", 97.956, 62.863], ["M9", 97.956, 63.273], ["M9", 97.956, 63.684], ["M9", 97.956, 64.094], ["M9", 97.956, 64.505], ["M9", 97.956, 98.905], ["M9", 97.956, 99.316], ["M9", 97.956, 99.726], ["M9", 97.956, 100.137], ["M9", 97.956, 100.547], ["M9", 97.956, 100.958], ["M9", 97.956, 101.368], ["M9", 97.956, 101.779], ["M9", 97.956, 102.189], ["M9", 97.956, 102.600], ["M9", 97.956, 103.010], ["M9", 97.956, 103.421], ["M9", 97.956, 103.831], ["M9", 97.956, 104.242], ["M9", 97.956, 104.652], ["M9", 97.956, 105.063], ["M9", 97.956, 105.473], ["M9", 97.956, 105.884], ["M9", 97.956, 106.294], ["M9", 97.956, 106.705], ["M9", 97.956, 107.116], ["M9", 97.956, 107.526], ["M9", 97.956, 107.937], ["M9", 97.956, 108.347], ["M9", 97.956, 108.758], ["M9", 97.956, 109.168], ["M9", 97.956, 109.579], ["M9", 97.956, 109.989], ["M9", 97.956, 110.400], ["M9", 97.956, 110.810], ["M9", 97.956, 111.221], ["M9", 97.956, 111.631], ["M9", 97.956, 112.042], ["M9", 97.956, 112.452], ["M9", 97.956, 112.863], ["M9", 97.956, 113.273], ["M9", 97.956, 113.684], ["M9", 97.956, 114.094], ["M9", 97.956, 114.505], ["M9", 97.956, 148.905], ["M9", 97.956, 149.305], ["M9", 97.956, 149.705], ["M9", 97.956, 150.105], ["M9", 97.956, 150.505], ["M9", 97.956, 150.905], ["M9", 97.956, 151.305], ["M9", 97.956, 151.705], ["M9", 97.956, 152.105], ["M9", 97.956, 152.505], ["M9", 97.956, 152.905], ["M9", 97.956, 153.305], ["M9", 97.956, 153.705], ["M9", 97.956, 154.105], ["M9", 97.956, 154.505], ["M9", 97.956, 154.905], ["M9", 97.956, 155.305], ["M9", 97.956, 155.705], ["M9", 97.956, 156.105], ["M9", 97.956, 156.505], ["M9", 97.956, 156.905], ["M9", 97.956, 157.305], ["M9", 97.956, 157.705], ["M9", 97.956, 158.105], ["M9", 97.956, 158.505], ["M9", 97.956, 158.905], ["M9", 97.956, 159.305], ["M9", 97.956, 159.705], ["M9", 97.956, 160.105], ["M9", 97.956, 160.505], ["M9", 97.956, 160.905], ["M9", 97.956, 161.305], ["M9", 97.956, 161.705], ["M9", 97.956, 162.105], ["M9", 97.956, 162.505], ["M9", 97.956, 162.905], ["M9", 97.956, 163.305], ["M9", 97.956, 163.705], ["M9", 97.956, 164.105], ["M9", 97.956, 164.505], ["M9", 97.956, 198.905], ["M9", 97.956, 199.340], ["M9", 97.956, 199.775], ["M9", 97.956, 200.210], ["M9", 97.956, 200.645], ["M9", 97.956, 201.080], ["M9", 97.956, 201.515], ["M9", 97.956, 201.950], ["M9", 97.956, 202.385], ["M9", 97.956, 202.820], ["M9", 97.956, 203.255], ["M9", 97.956, 203.690], ["M9", 133.390, 2.951], ["M9", 133.390, 4.777], ["M9", 133.390, 6.602], ["M9", 133.390, 8.428], ["M9", 133.390, 10.254], ["M9", 133.390, 12.079], ["M9", 133.390, 13.905], ["M9", 133.390, 49.505], ["M9", 133.390, 51.105], ["M9", 133.390, 52.705], ["M9", 133.390, 54.305], ["M9", 133.390, 55.905], ["M9", 133.390, 57.505], ["M9", 133.390, 59.105], ["M9", 133.390, 60.705], ["M9", 133.390, 62.305], ["M9", 133.390, 63.905], ["M9", 133.390, 99.505], ["M9", 133.390, 101.105], ["M9", 133.390, 102.705], ["M9", 133.390, 104.305], ["M9", 133.390, 105.905], ["M9", 133.390, 107.505], ["M9", 133.390, 109.105], ["M9", 133.390, 110.705], ["M9", 133.390, 112.305], ["M9", 133.390, 113.905], ["M9", 133.390, 149.505], ["M9", 133.390, 151.305], ["M9", 133.390, 153.105], ["M9", 133.390, 154.905], ["M9", 133.390, 156.705], ["M9", 133.390, 158.505], ["M9", 133.390, 160.305], ["M9", 133.390, 162.105], ["M9", 133.390, 163.905], ["M9", 133.390, 199.505], ["M9", 133.390, 201.305], ["M9", 133.390, 203.105], ["M9", 133.390, 204.905], ["M9", 133.390, 206.705], ["M9", 133.390, 208.505], ["M9", 133.390, 210.305], ["M9", 133.390, 212.105], ["M9", 133.390, 213.905], ["M9", 144.062, 2.951], ["M9", 144.062, 4.777], ["M9", 144.062, 6.602], ["M9", 144.062, 8.428], ["M9", 144.062, 10.254], ["M9", 144.062, 12.079], ["M9", 144.062, 13.905], ["M9", 144.062, 49.505], ["M9", 144.062, 51.105], ["M9", 144.062, 52.705], ["M9", 144.062, 54.305], ["M9", 144.062, 55.905], ["M9", 144.062, 57.505], ["M9", 144.062, 59.105], ["M9", 144.062, 60.705], ["M9", 144.062, 62.305], ["M9", 144.062, 63.905], ["M9", 144.062, 99.505], ["M9", 144.062, 101.105], ["M9", 144.062, 102.705], ["M9", 144.062, 104.305], ["M9", 144.062, 105.905], ["M9", 144.062, 107.505], ["M9", 144.062, 109.105], ["M9", 144.062, 110.705], ["M9", 144.062, 112.305], ["M9", 144.062, 113.905], ["M9", 144.062, 149.505], ["M9", 144.062, 151.305], ["M9", 144.062, 153.105], ["M9", 144.062, 154.905], ["M9", 144.062, 156.705], ["M9", 144.062, 158.505], ["M9", 144.062, 160.305], ["M9", 144.062, 162.105], ["M9", 144.062, 163.905], ["M9", 144.062, 199.505], ["M9", 144.062, 201.305], ["M9", 144.062, 203.105], ["M9", 144.062, 204.905], ["M9", 144.062, 206.705], ["M9", 144.062, 208.505], ["M9", 144.062, 210.305], ["M9", 144.062, 212.105], ["M9", 144.062, 213.905], ["M9", 184.431, 2.951], ["M9", 184.431, 4.777], ["M9", 184.431, 6.602], ["M9", 184.431, 8.428], ["M9", 184.431, 10.254], ["M9", 184.431, 12.079], ["M9", 184.431, 13.905], ["M9", 184.431, 49.505], ["M9", 184.431, 51.105], ["M9", 184.431, 52.705], ["M9", 184.431, 54.305], ["M9", 184.431, 55.905], ["M9", 184.431, 57.505], ["M9", 184.431, 59.105], ["M9", 184.431, 60.705], ["M9", 184.431, 62.305], ["M9", 184.431, 63.905], ["M9", 184.431, 99.505], ["M9", 184.431, 101.105], ["M9", 184.431, 102.705], ["M9", 184.431, 104.305], ["M9", 184.431, 105.905], ["M9", 184.431, 107.505], ["M9", 184.431, 109.105], ["M9", 184.431, 110.705], ["M9", 184.431, 112.305], ["M9", 184.431, 113.905], ["M9", 184.431, 149.505], ["M9", 184.431, 151.305], ["M9", 184.431, 153.105], ["M9", 184.431, 154.905], ["M9", 184.431, 156.705], ["M9", 184.431, 158.505], ["M9", 184.431, 160.305], ["M9", 184.431, 162.105], ["M9", 184.431, 163.905], ["M9", 184.431, 199.505], ["M9", 184.431, 201.305], ["M9", 184.431, 203.105], ["M9", 184.431, 204.905], ["M9", 184.431, 206.705], ["M9", 184.431, 208.505], ["M9", 184.431, 210.305], ["M9", 184.431, 212.105], ["M9", 184.431, 213.905], ["M9", 195.099, 2.951], ["M9", 195.099, 4.777], ["M9", 195.099, 6.602], ["M9", 195.099, 8.428], ["M9", 195.099, 10.254], ["M9", 195.099, 12.079], ["M9", 195.099, 13.905], ["M9", 195.099, 49.505], ["M9", 195.099, 51.105], ["M9", 195.099, 52.705], ["M9", 195.099, 54.305], ["M9", 195.099, 55.905], ["M9", 195.099, 57.505], ["M9", 195.099, 59.105], ["M9", 195.099, 60.705], ["M9", 195.099, 62.305], ["M9", 195.099, 63.905], ["M9", 195.099, 99.505], ["M9", 195.099, 101.105], ["M9", 195.099, 102.705], ["M9", 195.099, 104.305], ["M9", 195.099, 105.905], ["M9", 195.099, 107.505], ["M9", 195.099, 109.105], ["M9", 195.099, 110.705], ["M9", 195.099, 112.305], ["M9", 195.099, 113.905], ["M9", 195.099, 149.505], ["M9", 195.099, 151.305], ["M9", 195.099, 153.105], ["M9", 195.099, 154.905], ["M9", 195.099, 156.705], ["M9", 195.099, 158.505], ["M9", 195.099, 160.305], ["M9", 195.099, 162.105], ["M9", 195.099, 163.905], ["M9", 195.099, 199.505], ["M9", 195.099, 201.305], ["M9", 195.099, 203.105], ["M9", 195.099, 204.905], ["M9", 195.099, 206.705], ["M9", 195.099, 208.505], ["M9", 195.099, 210.305], ["M9", 195.099, 212.105], ["M9", 195.099, 213.905], ["M9", 235.440, 2.951], ["M9", 235.440, 4.777], ["M9", 235.440, 6.602], ["M9", 235.440, 8.428], ["M9", 235.440, 10.254], ["M9", 235.440, 12.079], ["M9", 235.440, 13.905], ["M9", 235.440, 49.505], ["M9", 235.440, 51.105], ["M9", 235.440, 52.705], ["M9", 235.440, 54.305], ["M9", 235.440, 55.905], ["M9", 235.440, 57.505], ["M9", 235.440, 59.105], ["M9", 235.440, 60.705], ["M9", 235.440, 62.305], ["M9", 235.440, 63.905], ["M9", 235.440, 99.505], ["M9", 235.440, 101.105], ["M9", 235.440, 102.705], ["M9", 235.440, 104.305], ["M9", 235.440, 105.905], ["M9", 235.440, 107.505], ["M9", 235.440, 109.105], ["M9", 235.440, 110.705], ["M9", 235.440, 112.305], ["M9", 235.440, 113.905], ["M9", 235.440, 149.505], ["M9", 235.440, 151.305], ["M9", 235.440, 153.105], ["M9", 235.440, 154.905], ["M9", 235.440, 156.705], ["M9", 235.440, 158.505], ["M9", 235.440, 160.305], ["M9", 235.440, 162.105], ["M9", 235.440, 163.905], ["M9", 235.440, 199.505], ["M9", 235.440, 201.305], ["M9", 235.440, 203.105], ["M9", 235.440, 204.905], ["M9", 235.440, 206.705], ["M9", 235.440, 208.505], ["M9", 235.440, 210.305], ["M9", 235.440, 212.105], ["M9", 235.440, 213.905], ["M9", 240.356, 48.905], ["M9", 240.356, 49.316], ["M9", 240.356, 49.726], ["M9", 240.356, 50.137], ["M9", 240.356, 50.547], ["M9", 240.356, 50.958], ["M9", 240.356, 51.368], ["M9", 240.356, 51.779], ["M9", 240.356, 52.189], ["M9", 240.356, 52.600], ["M9", 240.356, 53.010], ["M9", 240.356, 53.421], ["M9", 240.356, 53.831], ["M9", 240.356, 54.242], ["M9", 240.356, 54.652], ["M9", 240.356, 55.063], ["M9", 240.356, 55.473], ["M9", 240.356, 55.884], ["M9", 240.356, 56.294], ["M9", 240.356, 56.705], ["M9", 240.356, 57.116], ["M9", 240.356, 57.526], ["M9", 240.356, 57.937], ["M9", 240.356, 58.347], ["M9", 240.356, 58.758], ["M9", 240.356, 59.168], ["M9", 240.356, 59.579], ["M9", 240.356, 59.989], ["M9", 240.356, 60.400], ["M9", 240.356, 60.810], ["M9", 240.356, 61.221], ["M9", 240.356, 61.631], ["M9", 240.356, 62.042], ["M9", 240.356, 62.452], ["M9", 240.356, 62.863], ["M9", 240.356, 63.273], ["M9", 240.356, 63.684], ["M9", 240.356, 64.094], ["M9", 240.356, 64.505], ["M9", 240.356, 98.905], ["M9", 240.356, 99.316], ["M9", 240.356, 99.726], ["M9", 240.356, 100.137], ["M9", 240.356, 100.547], ["M9", 240.356, 100.958], ["M9", 240.356, 101.368], ["M9", 240.356, 101.779], ["M9", 240.356, 102.189], ["M9", 240.356, 102.600], ["M9", 240.356, 103.010], ["M9", 240.356, 103.421], ["M9", 240.356, 103.831], ["M9", 240.356, 104.242], ["M9", 240.356, 104.652], ["M9", 240.356, 105.063], ["M9", 240.356, 105.473], ["M9", 240.356, 105.884], ["M9", 240.356, 106.294], ["M9", 240.356, 106.705], ["M9", 240.356, 107.116], ["M9", 240.356, 107.526], ["M9", 240.356, 107.937], ["M9", 240.356, 108.347], ["M9", 240.356, 108.758], ["M9", 240.356, 109.168], ["M9", 240.356, 109.579], ["M9", 240.356, 109.989], ["M9", 240.356, 110.400], ["M9", 240.356, 110.810], ["M9", 240.356, 111.221], ["M9", 240.356, 111.631], ["M9", 240.356, 112.042], ["M9", 240.356, 112.452], ["M9", 240.356, 112.863], ["M9", 240.356, 113.273], ["M9", 240.356, 113.684], ["M9", 240.356, 114.094], ["M9", 240.356, 114.505], ["M9", 240.356, 148.905], ["M9", 240.356, 149.305], ["M9", 240.356, 149.705], ["M9", 240.356, 150.105], ["M9", 240.356, 150.505], ["M9", 240.356, 150.905], ["M9", 240.356, 151.305], ["M9", 240.356, 151.705], ["M9", 240.356, 152.105], ["M9", 240.356, 152.505], ["M9", 240.356, 152.905], ["M9", 240.356, 153.305], ["M9", 240.356, 153.705], ["M9", 240.356, 154.105], ["M9", 240.356, 154.505], ["M9", 240.356, 154.905], ["M9", 240.356, 155.305], ["M9", 240.356, 155.705], ["M9", 240.356, 156.105], ["M9", 240.356, 156.505], ["M9", 240.356, 156.905], ["M9", 240.356, 157.305], ["M9", 240.356, 157.705], ["M9", 240.356, 158.105], ["M9", 240.356, 158.505], ["M9", 240.356, 158.905], ["M9", 240.356, 159.305], ["M9", 240.356, 159.705], ["M9", 240.356, 160.105], ["M9", 240.356, 160.505], ["M9", 240.356, 160.905], ["M9", 240.356, 161.305], ["M9", 240.356, 161.705], ["M9", 240.356, 162.105], ["M9", 240.356, 162.505], ["M9", 240.356, 162.905], ["M9", 240.356, 163.305], ["M9", 240.356, 163.705], ["M9", 240.356, 164.105], ["M9", 240.356, 164.505], ["M9", 240.356, 198.905], ["M9", 240.356, 199.340], ["M9", 240.356, 199.775], ["M9", 240.356, 200.210], ["M9", 240.356, 200.645], ["M9", 240.356, 201.080], ["M9", 240.356, 201.515], ["M9", 240.356, 201.950], ["M9", 240.356, 202.385], ["M9", 240.356, 202.820], ["M9", 240.356, 203.255], ["M9", 240.356, 203.690], ["M9", 242.838, 2.951], ["M9", 242.838, 4.777], ["M9", 242.838, 6.602], ["M9", 242.838, 8.428], ["M9", 242.838, 10.254], ["M9", 242.838, 12.079], ["M9", 242.838, 13.905], ["M9", 242.838, 49.505], ["M9", 242.838, 51.105], ["M9", 242.838, 52.705], ["M9", 242.838, 54.305], ["M9", 242.838, 55.905], ["M9", 242.838, 57.505], ["M9", 242.838, 59.105], ["M9", 242.838, 60.705], ["M9", 242.838, 62.305], ["M9", 242.838, 63.905], ["M9", 242.838, 99.505], ["M9", 242.838, 101.105], ["M9", 242.838, 102.705], ["M9", 242.838, 104.305], ["M9", 242.838, 105.905], ["M9", 242.838, 107.505], ["M9", 242.838, 109.105], ["M9", 242.838, 110.705], ["M9", 242.838, 112.305], ["M9", 242.838, 113.905], ["M9", 242.838, 149.505], ["M9", 242.838, 151.305], ["M9", 242.838, 153.105], ["M9", 242.838, 154.905], ["M9", 242.838, 156.705], ["M9", 242.838, 158.505], ["M9", 242.838, 160.305], ["M9", 242.838, 162.105], ["M9", 242.838, 163.905], ["M9", 242.838, 199.505], ["M9", 242.838, 201.305], ["M9", 242.838, 203.105], ["M9", 242.838, 204.905], ["M9", 242.838, 206.705], ["M9", 242.838, 208.505], ["M9", 242.838, 210.305], ["M9", 242.838, 212.105], ["M9", 242.838, 213.905], ["M9", 284.202, 2.951], ["M9", 284.202, 4.777], ["M9", 284.202, 6.602], ["M9", 284.202, 8.428], ["M9", 284.202, 10.254], ["M9", 284.202, 12.079], ["M9", 284.202, 13.905], ["M9", 284.202, 49.505], ["M9", 284.202, 51.105], ["M9", 284.202, 52.705], ["M9", 284.202, 54.305], ["M9", 284.202, 55.905], ["M9", 284.202, 57.505], ["M9", 284.202, 59.105], ["M9", 284.202, 60.705], ["M9", 284.202, 62.305], ["M9", 284.202, 63.905], ["M9", 284.202, 99.505], ["M9", 284.202, 101.105], ["M9", 284.202, 102.705], ["M9", 284.202, 104.305], ["M9", 284.202, 105.905], ["M9", 284.202, 107.505], ["M9", 284.202, 109.105], ["M9", 284.202, 110.705], ["M9", 284.202, 112.305], ["M9", 284.202, 113.905], ["M9", 284.202, 149.505], ["M9", 284.202, 151.305], ["M9", 284.202, 153.105], ["M9", 284.202, 154.905], ["M9", 284.202, 156.705], ["M9", 284.202, 158.505], ["M9", 284.202, 160.305], ["M9", 284.202, 162.105], ["M9", 284.202, 163.905], ["M9", 284.202, 199.505], ["M9", 284.202, 201.305], ["M9", 284.202, 203.105], ["M9", 284.202, 204.905], ["M9", 284.202, 206.705], ["M9", 284.202, 208.505], ["M9", 284.202, 210.305], ["M9", 284.202, 212.105], ["M9", 284.202, 213.905], ["M9", 289.076, 48.905], ["M9", 289.076, 49.316], ["M9", 289.076, 49.726], ["M9", 289.076, 50.137], ["M9", 289.076, 50.547], ["M9", 289.076, 50.958], ["M9", 289.076, 51.368], ["M9", 289.076, 51.779], ["M9", 289.076, 52.189], ["M9", 289.076, 52.600], ["M9", 289.076, 53.010], ["M9", 289.076, 53.421], ["M9", 289.076, 53.831], ["M9", 289.076, 54.242], ["M9", 289.076, 54.652], ["M9", 289.076, 55.063], ["M9", 289.076, 55.473], ["M9", 289.076, 55.884], ["M9", 289.076, 56.294], ["M9", 289.076, 56.705], ["M9", 289.076, 57.116], ["M9", 289.076, 57.526], ["M9", 289.076, 57.937], ["M9", 289.076, 58.347], ["M9", 289.076, 58.758], ["M9", 289.076, 59.168], ["M9", 289.076, 59.579], ["M9", 289.076, 59.989], ["M9", 289.076, 60.400], ["M9", 289.076, 60.810], ["M9", 289.076, 61.221], ["M9", 289.076, 61.631], ["M9", 289.076, 62.042], ["M9", 289.076, 62.452], ["M9", 289.076, 62.863], ["M9", 289.076, 63.273], ["M9", 289.076, 63.684], ["M9", 289.076, 64.094], ["M9", 289.076, 64.505], ["M9", 289.076, 98.905], ["M9", 289.076, 99.316], ["M9", 289.076, 99.726], ["M9", 289.076, 100.137], ["M9", 289.076, 100.547], ["M9", 289.076, 100.958], ["M9", 289.076, 101.368], ["M9", 289.076, 101.779], ["M9", 289.076, 102.189], ["M9", 289.076, 102.600], ["M9", 289.076, 103.010], ["M9", 289.076, 103.421], ["M9", 289.076, 103.831], ["M9", 289.076, 104.242], ["M9", 289.076, 104.652], ["M9", 289.076, 105.063], ["M9", 289.076, 105.473], ["M9", 289.076, 105.884], ["M9", 289.076, 106.294], ["M9", 289.076, 106.705], ["M9", 289.076, 107.116], ["M9", 289.076, 107.526], ["M9", 289.076, 107.937], ["M9", 289.076, 108.347], ["M9", 289.076, 108.758], ["M9", 289.076, 109.168], ["M9", 289.076, 109.579], ["M9", 289.076, 109.989], ["M9", 289.076, 110.400], ["M9", 289.076, 110.810], ["M9", 289.076, 111.221], ["M9", 289.076, 111.631], ["M9", 289.076, 112.042], ["M9", 289.076, 112.452], ["M9", 289.076, 112.863], ["M9", 289.076, 113.273], ["M9", 289.076, 113.684], ["M9", 289.076, 114.094], ["M9", 289.076, 114.505], ["M9", 289.076, 148.905], ["M9", 289.076, 149.305], ["M9", 289.076, 149.705], ["M9", 289.076, 150.105], ["M9", 289.076, 150.505], ["M9", 289.076, 150.905], ["M9", 289.076, 151.305], ["M9", 289.076, 151.705], ["M9", 289.076, 152.105], ["M9", 289.076, 152.505], ["M9", 289.076, 152.905], ["M9", 289.076, 153.305], ["M9", 289.076, 153.705], ["M9", 289.076, 154.105], ["M9", 289.076, 154.505], ["M9", 289.076, 154.905], ["M9", 289.076, 155.305], ["M9", 289.076, 155.705], ["M9", 289.076, 156.105], ["M9", 289.076, 156.505], ["M9", 289.076, 156.905], ["M9", 289.076, 157.305], ["M9", 289.076, 157.705], ["M9", 289.076, 158.105], ["M9", 289.076, 158.505], ["M9", 289.076, 158.905], ["M9", 289.076, 159.305], ["M9", 289.076, 159.705], ["M9", 289.076, 160.105], ["M9", 289.076, 160.505], ["M9", 289.076, 160.905], ["M9", 289.076, 161.305], ["M9", 289.076, 161.705], ["M9", 289.076, 162.105], ["M9", 289.076, 162.505], ["M9", 289.076, 162.905], ["M9", 289.076, 163.305], ["M9", 289.076, 163.705], ["M9", 289.076, 164.105], ["M9", 289.076, 164.505], ["M9", 289.076, 198.905], ["M9", 289.076, 199.340], ["M9", 289.076, 199.775], ["M9", 289.076, 200.210], ["M9", 289.076, 200.645], ["M9", 289.076, 201.080], ["M9", 289.076, 201.515], ["M9", 289.076, 201.950], ["M9", 289.076, 202.385], ["M9", 289.076, 202.820], ["M9", 289.076, 203.255], ["M9", 289.076, 203.690], ["M9", 291.600, 2.951], ["M9", 291.600, 4.777], ["M9", 291.600, 6.602], ["M9", 291.600, 8.428], ["M9", 291.600, 10.254], ["M9", 291.600, 12.079], ["M9", 291.600, 13.905], ["M9", 291.600, 49.505], ["M9", 291.600, 51.105], ["M9", 291.600, 52.705], ["M9", 291.600, 54.305], ["M9", 291.600, 55.905], ["M9", 291.600, 57.505], ["M9", 291.600, 59.105], ["M9", 291.600, 60.705], ["M9", 291.600, 62.305], ["M9", 291.600, 63.905], ["M9", 291.600, 99.505], ["M9", 291.600, 101.105], ["M9", 291.600, 102.705], ["M9", 291.600, 104.305], ["M9", 291.600, 105.905], ["M9", 291.600, 107.505], ["M9", 291.600, 109.105], ["M9", 291.600, 110.705], ["M9", 291.600, 112.305], ["M9", 291.600, 113.905], ["M9", 291.600, 149.505], ["M9", 291.600, 151.305], ["M9", 291.600, 153.105], ["M9", 291.600, 154.905], ["M9", 291.600, 156.705], ["M9", 291.600, 158.505], ["M9", 291.600, 160.305], ["M9", 291.600, 162.105], ["M9", 291.600, 163.905], ["M9", 291.600, 199.505], ["M9", 291.600, 201.305], ["M9", 291.600, 203.105], ["M9", 291.600, 204.905], ["M9", 291.600, 206.705], ["M9", 291.600, 208.505], ["M9", 291.600, 210.305], ["M9", 291.600, 212.105], ["M9", 291.600, 213.905], ["M9", 334.456, 2.951], ["M9", 334.456, 4.777], ["M9", 334.456, 6.602], ["M9", 334.456, 8.428], ["M9", 334.456, 10.254], ["M9", 334.456, 12.079], ["M9", 334.456, 13.905], ["M9", 334.456, 49.505], ["M9", 334.456, 51.105], ["M9", 334.456, 52.705], ["M9", 334.456, 54.305], ["M9", 334.456, 55.905], ["M9", 334.456, 57.505], ["M9", 334.456, 59.105], ["M9", 334.456, 60.705], ["M9", 334.456, 62.305], ["M9", 334.456, 63.905], ["M9", 334.456, 99.505], ["M9", 334.456, 101.105], ["M9", 334.456, 102.705], ["M9", 334.456, 104.305], ["M9", 334.456, 105.905], ["M9", 334.456, 107.505], ["M9", 334.456, 109.105], ["M9", 334.456, 110.705], ["M9", 334.456, 112.305], ["M9", 334.456, 113.905], ["M9", 334.456, 149.505], ["M9", 334.456, 151.305], ["M9", 334.456, 153.105], ["M9", 334.456, 154.905], ["M9", 334.456, 156.705], ["M9", 334.456, 158.505], ["M9", 334.456, 160.305], ["M9", 334.456, 162.105], ["M9", 334.456, 163.905], ["M9", 334.456, 199.505], ["M9", 334.456, 201.305], ["M9", 334.456, 203.105], ["M9", 334.456, 204.905], ["M9", 334.456, 206.705], ["M9", 334.456, 208.505], ["M9", 334.456, 210.305], ["M9", 334.456, 212.105], ["M9", 334.456, 213.905], ["M9", 345.458, 2.951], ["M9", 345.458, 4.777], ["M9", 345.458, 6.602], ["M9", 345.458, 8.428], ["M9", 345.458, 10.254], ["M9", 345.458, 12.079], ["M9", 345.458, 13.905], ["M9", 345.458, 49.505], ["M9", 345.458, 51.105], ["M9", 345.458, 52.705], ["M9", 345.458, 54.305], ["M9", 345.458, 55.905], ["M9", 345.458, 57.505], ["M9", 345.458, 59.105], ["M9", 345.458, 60.705], ["M9", 345.458, 62.305], ["M9", 345.458, 63.905], ["M9", 345.458, 99.505], ["M9", 345.458, 101.105], ["M9", 345.458, 102.705], ["M9", 345.458, 104.305], ["M9", 345.458, 105.905], ["M9", 345.458, 107.505], ["M9", 345.458, 109.105], ["M9", 345.458, 110.705], ["M9", 345.458, 112.305], ["M9", 345.458, 113.905], ["M9", 345.458, 149.505], ["M9", 345.458, 151.305], ["M9", 345.458, 153.105], ["M9", 345.458, 154.905], ["M9", 345.458, 156.705], ["M9", 345.458, 158.505], ["M9", 345.458, 160.305], ["M9", 345.458, 162.105], ["M9", 345.458, 163.905], ["M9", 345.458, 199.505], ["M9", 345.458, 201.305], ["M9", 345.458, 203.105], ["M9", 345.458, 204.905], ["M9", 345.458, 206.705], ["M9", 345.458, 208.505], ["M9", 345.458, 210.305], ["M9", 345.458, 212.105], ["M9", 345.458, 213.905]]
sources.VSS = [["M9", 7.760, 24.505], ["M9", 7.760, 26.105], ["M9", 7.760, 27.705], ["M9", 7.760, 29.305], ["M9", 7.760, 30.905], ["M9", 7.760, 32.505], ["M9", 7.760, 34.105], ["M9", 7.760, 35.705], ["M9", 7.760, 37.305], ["M9", 7.760, 38.905], ["M9", 7.760, 74.505], ["M9", 7.760, 76.105], ["M9", 7.760, 77.705], ["M9", 7.760, 79.305], ["M9", 7.760, 80.905], ["M9", 7.760, 82.505], ["M9", 7.760, 84.105], ["M9", 7.760, 85.705], ["M9", 7.760, 87.305], ["M9", 7.760, 88.905], ["M9", 7.760, 124.505], ["M9", 7.760, 126.305], ["M9", 7.760, 128.105], ["M9", 7.760, 129.905], ["M9", 7.760, 131.705], ["M9", 7.760, 133.505], ["M9", 7.760, 135.305], ["M9", 7.760, 137.105], ["M9", 7.760, 138.905], ["M9", 7.760, 174.505], ["M9", 7.760, 176.305], ["M9", 7.760, 178.105], ["M9", 7.760, 179.905], ["M9", 7.760, 181.705], ["M9", 7.760, 183.505], ["M9", 7.760, 185.305], ["M9", 7.760, 187.105], ["M9", 7.760, 188.905], ["M9", 7.760, 224.505], ["M9", 7.760, 226.331], ["M9", 7.760, 228.156], ["M9", 7.760, 229.982], ["M9", 7.760, 231.808], ["M9", 7.760, 233.633], ["M9", 7.760, 235.459], ["M9", 17.760, 24.505], ["M9", 17.760, 26.105], ["M9", 17.760, 27.705], ["M9", 17.760, 29.305], ["M9", 17.760, 30.905], ["M9", 17.760, 32.505], ["M9", 17.760, 34.105], ["M9", 17.760, 35.705], ["M9", 17.760, 37.305], ["M9", 17.760, 38.905], ["M9", 17.760, 74.505], ["M9", 17.760, 76.105], ["M9", 17.760, 77.705], ["M9", 17.760, 79.305], ["M9", 17.760, 80.905], ["M9", 17.760, 82.505], ["M9", 17.760, 84.105], ["M9", 17.760, 85.705], ["M9", 17.760, 87.305], ["M9", 17.760, 88.905], ["M9", 17.760, 124.505], ["M9", 17.760, 126.305], ["M9", 17.760, 128.105], ["M9", 17.760, 129.905], ["M9", 17.760, 131.705], ["M9", 17.760, 133.505], ["M9", 17.760, 135.305], ["M9", 17.760, 137.105], ["M9", 17.760, 138.905], ["M9", 17.760, 174.505], ["M9", 17.760, 176.305], ["M9", 17.760, 178.105], ["M9", 17.760, 179.905], ["M9", 17.760, 181.705], ["M9", 17.760, 183.505], ["M9", 17.760, 185.305], ["M9", 17.760, 187.105], ["M9", 17.760, 188.905], ["M9", 17.760, 224.505], ["M9", 17.760, 226.331], ["M9", 17.760, 228.156], ["M9", 17.760, 229.982], ["M9", 17.760, 231.808], ["M9", 17.760, 233.633], ["M9", 17.760, 235.459], ["M9", 61.255, 24.505], ["M9", 61.255, 26.105], ["M9", 61.255, 27.705], ["M9", 61.255, 29.305], ["M9", 61.255, 30.905], ["M9", 61.255, 32.505], ["M9", 61.255, 34.105], ["M9", 61.255, 35.705], ["M9", 61.255, 37.305], ["M9", 61.255, 38.905], ["M9", 61.255, 74.505], ["M9", 61.255, 76.105], ["M9", 61.255, 77.705], ["M9", 61.255, 79.305], ["M9", 61.255, 80.905], ["M9", 61.255, 82.505], ["M9", 61.255, 84.105], ["M9", 61.255, 85.705], ["M9", 61.255, 87.305], ["M9", 61.255, 88.905], ["M9", 61.255, 124.505], ["M9", 61.255, 126.305], ["M9", 61.255, 128.105], ["M9", 61.255, 129.905], ["M9", 61.255, 131.705], ["M9", 61.255, 133.505], ["M9", 61.255, 135.305], ["M9", 61.255, 137.105], ["M9", 61.255, 138.905], ["M9", 61.255, 174.505], ["M9", 61.255, 176.305], ["M9", 61.255, 178.105], ["M9", 61.255, 179.905], ["M9", 61.255, 181.705], ["M9", 61.255, 183.505], ["M9", 61.255, 185.305], ["M9", 61.255, 187.105], ["M9", 61.255, 188.905], ["M9", 61.255, 224.505], ["M9", 61.255, 226.331], ["M9", 61.255, 228.156], ["M9", 61.255, 229.982], ["M9", 61.255, 231.808], ["M9", 61.255, 233.633], ["M9", 61.255, 235.459], ["M9", 68.032, 24.505], ["M9", 68.032, 26.105], ["M9", 68.032, 27.705], ["M9", 68.032, 29.305], ["M9", 68.032, 30.905], ["M9", 68.032, 32.505], ["M9", 68.032, 34.105], ["M9", 68.032, 35.705], ["M9", 68.032, 37.305], ["M9", 68.032, 38.905], ["M9", 68.032, 74.505], ["M9", 68.032, 76.105], ["M9", 68.032, 77.705], ["M9", 68.032, 79.305], ["M9", 68.032, 80.905], ["M9", 68.032, 82.505], ["M9", 68.032, 84.105], ["M9", 68.032, 85.705], ["M9", 68.032, 87.305], ["M9", 68.032, 88.905], ["M9", 68.032, 124.505], ["M9", 68.032, 126.305], ["M9", 68.032, 128.105], ["M9", 68.032, 129.905], ["M9", 68.032, 131.705], ["M9", 68.032, 133.505], ["M9", 68.032, 135.305], ["M9", 68.032, 137.105], ["M9", 68.032, 138.905], ["M9", 68.032, 174.505], ["M9", 68.032, 176.305], ["M9", 68.032, 178.105], ["M9", 68.032, 179.905], ["M9", 68.032, 181.705], ["M9", 68.032, 183.505], ["M9", 68.032, 185.305], ["M9", 68.032, 187.105], ["M9", 68.032, 188.905], ["M9", 68.032, 224.505], ["M9", 68.032, 226.331], ["M9", 68.032, 228.156], ["M9", 68.032, 229.982], ["M9", 68.032, 231.808], ["M9", 68.032, 233.633], ["M9", 68.032, 235.459], ["M9", 110.017, 24.505], ["M9", 110.017, 26.105], ["M9", 110.017, 27.705], ["M9", 110.017, 29.305], ["M9", 110.017, 30.905], ["M9", 110.017, 32.505], ["M9", 110.017, 34.105], ["M9", 110.017, 35.705], ["M9", 110.017, 37.305], ["M9", 110.017, 38.905], ["M9", 110.017, 74.505], ["M9", 110.017, 76.105], ["M9", 110.017, 77.705], ["M9", 110.017, 79.305], ["M9", 110.017, 80.905], ["M9", 110.017, 82.505], ["M9", 110.017, 84.105], ["M9", 110.017, 85.705], ["M9", 110.017, 87.305], ["M9", 110.017, 88.905], ["M9", 110.017, 124.505], ["M9", 110.017, 126.305], ["M9", 110.017, 128.105], ["M9", 110.017, 129.905], ["M9", 110.017, 131.705], ["M9", 110.017, 133.505], ["M9", 110.017, 135.305], ["M9", 110.017, 137.105], ["M9", 110.017, 138.905], ["M9", 110.017, 174.505], ["M9", 110.017, 176.305], ["M9", 110.017, 178.105], ["M9", 110.017, 179.905], ["M9", 110.017, 181.705], ["M9", 110.017, 183.505], ["M9", 110.017, 185.305], ["M9", 110.017, 187.105], ["M9", 110.017, 188.905], ["M9", 110.017, 224.505], ["M9", 110.017, 226.331], ["M9", 110.017, 228.156], ["M9", 110.017, 229.982], ["M9", 110.017, 231.808], ["M9", 110.017, 233.633], ["M9", 110.017, 235.459], ["M9", 116.794, 24.505], ["M9", 116.794, 26.105], ["M9", 116.794, 27.705], ["M9", 116.794, 29.305], ["M9", 116.794, 30.905], ["M9", 116.794, 32.505], ["M9", 116.794, 34.105], ["M9", 116.794, 35.705], ["M9", 116.794, 37.305], ["M9", 116.794, 38.905], ["M9", 116.794, 74.505], ["M9", 116.794, 76.105], ["M9", 116.794, 77.705], ["M9", 116.794, 79.305], ["M9", 116.794, 80.905], ["M9", 116.794, 82.505], ["M9", 116.794, 84.105], ["M9", 116.794, 85.705], ["M9", 116.794, 87.305], ["M9", 116.794, 88.905], ["M9", 116.794, 124.505], ["M9", 116.794, 126.305], ["M9", 116.794, 128.105], ["M9", 116.794, 129.905], ["M9", 116.794, 131.705], ["M9", 116.794, 133.505], ["M9", 116.794, 135.305], ["M9", 116.794, 137.105], ["M9", 116.794, 138.905], ["M9", 116.794, 174.505], ["M9", 116.794, 176.305], ["M9", 116.794, 178.105], ["M9", 116.794, 179.905], ["M9", 116.794, 181.705], ["M9", 116.794, 183.505], ["M9", 116.794, 185.305], ["M9", 116.794, 187.105], ["M9", 116.794, 188.905], ["M9", 116.794, 224.505], ["M9", 116.794, 226.331], ["M9", 116.794, 228.156], ["M9", 116.794, 229.982], ["M9", 116.794, 231.808], ["M9", 116.794, 233.633], ["M9", 116.794, 235.459], ["M9", 157.534, 24.505], ["M9", 157.534, 26.105], ["M9", 157.534, 27.705], ["M9", 157.534, 29.305], ["M9", 157.534, 30.905], ["M9", 157.534, 32.505], ["M9", 157.534, 34.105], ["M9", 157.534, 35.705], ["M9", 157.534, 37.305], ["M9", 157.534, 38.905], ["M9", 157.534, 74.505], ["M9", 157.534, 76.105], ["M9", 157.534, 77.705], ["M9", 157.534, 79.305], ["M9", 157.534, 80.905], ["M9", 157.534, 82.505], ["M9", 157.534, 84.105], ["M9", 157.534, 85.705], ["M9", 157.534, 87.305], ["M9", 157.534, 88.905], ["M9", 157.534, 124.505], ["M9", 157.534, 126.305], ["M9", 157.534, 128.105], ["M9", 157.534, 129.905], ["M9", 157.534, 131.705], ["M9", 157.534, 133.505], ["M9", 157.534, 135.305], ["M9", 157.534, 137.105], ["M9", 157.534, 138.905], ["M9", 157.534, 174.505], ["M9", 157.534, 176.305], ["M9", 157.534, 178.105], ["M9", 157.534, 179.905], ["M9", 157.534, 181.705], ["M9", 157.534, 183.505], ["M9", 157.534, 185.305], ["M9", 157.534, 187.105], ["M9", 157.534, 188.905], ["M9", 157.534, 224.505], ["M9", 157.534, 226.331], ["M9", 157.534, 228.156], ["M9", 157.534, 229.982], ["M9", 157.534, 231.808], ["M9", 157.534, 233.633], ["M9", 157.534, 235.459], ["M9", 164.250, 24.505], ["M9", 164.250, 26.105], ["M9", 164.250, 27.705], ["M9", 164.250, 29.305], ["M9", 164.250, 30.905], ["M9", 164.250, 32.505], ["M9", 164.250, 34.105], ["M9", 164.250, 35.705], ["M9", 164.250, 37.305], ["M9", 164.250, 38.905], ["M9", 164.250, 74.505], ["M9", 164.250, 76.105], ["M9", 164.250, 77.705], ["M9", 164.250, 79.305], ["M9", 164.250, 80.905], ["M9", 164.250, 82.505], ["M9", 164.250, 84.105], ["M9", 164.250, 85.705], ["M9", 164.250, 87.305], ["M9", 164.250, 88.905], ["M9", 164.250, 124.505], ["M9", 164.250, 126.305], ["M9", 164.250, 128.105], ["M9", 164.250, 129.905], ["M9", 164.250, 131.705], ["M9", 164.250, 133.505], ["M9", 164.250, 135.305], ["M9", 164.250, 137.105], ["M9", 164.250, 138.905], ["M9", 164.250, 174.505], ["M9", 164.250, 176.305], ["M9", 164.250, 178.105], ["M9", 164.250, 179.905], ["M9", 164.250, 181.705], ["M9", 164.250, 183.505], ["M9", 164.250, 185.305], ["M9", 164.250, 187.105], ["M9", 164.250, 188.905], ["M9", 164.250, 224.505], ["M9", 164.250, 226.331], ["M9", 164.250, 228.156], ["M9", 164.250, 229.982], ["M9", 164.250, 231.808], ["M9", 164.250, 233.633], ["M9", 164.250, 235.459], ["M9", 169.850, 24.505], ["M9", 169.850, 26.105], ["M9", 169.850, 27.705], ["M9", 169.850, 29.305], ["M9", 169.850, 30.905], ["M9", 169.850, 32.505], ["M9", 169.850, 34.105], ["M9", 169.850, 35.705], ["M9", 169.850, 37.305], ["M9", 169.850, 38.905], ["M9", 169.850, 74.505], ["M9", 169.850, 76.105], ["M9", 169.850, 77.705], ["M9", 169.850, 79.305], ["M9", 169.850, 80.905], ["M9", 169.850, 82.505], ["M9", 169.850, 84.105], ["M9", 169.850, 85.705], ["M9", 169.850, 87.305], ["M9", 169.850, 88.905], ["M9", 169.850, 124.505], ["M9", 169.850, 126.305], ["M9", 169.850, 128.105], ["M9", 169.850, 129.905], ["M9", 169.850, 131.705], ["M9", 169.850, 133.505], ["M9", 169.850, 135.305], ["M9", 169.850, 137.105], ["M9", 169.850, 138.905], ["M9", 169.850, 174.505], ["M9", 169.850, 176.305], ["M9", 169.850, 178.105], ["M9", 169.850, 179.905], ["M9", 169.850, 181.705], ["M9", 169.850, 183.505], ["M9", 169.850, 185.305], ["M9", 169.850, 187.105], ["M9", 169.850, 188.905], ["M9", 169.850, 224.505], ["M9", 169.850, 226.331], ["M9", 169.850, 228.156], ["M9", 169.850, 229.982], ["M9", 169.850, 231.808], ["M9", 169.850, 233.633], ["M9", 169.850, 235.459], ["M9", 208.566, 24.505], ["M9", 208.566, 26.105], ["M9", 208.566, 27.705], ["M9", 208.566, 29.305], ["M9", 208.566, 30.905], ["M9", 208.566, 32.505], ["M9", 208.566, 34.105], ["M9", 208.566, 35.705], ["M9", 208.566, 37.305], ["M9", 208.566, 38.905], ["M9", 208.566, 74.505], ["M9", 208.566, 76.105], ["M9", 208.566, 77.705], ["M9", 208.566, 79.305], ["M9", 208.566, 80.905], ["M9", 208.566, 82.505], ["M9", 208.566, 84.105], ["M9", 208.566, 85.705], ["M9", 208.566, 87.305], ["M9", 208.566, 88.905], ["M9", 208.566, 124.505], ["M9", 208.566, 126.305], ["M9", 208.566, 128.105], ["M9", 208.566, 129.905], ["M9", 208.566, 131.705], ["M9", 208.566, 133.505], ["M9", 208.566, 135.305], ["M9", 208.566, 137.105], ["M9", 208.566, 138.905], ["M9", 208.566, 174.505], ["M9", 208.566, 176.305], ["M9", 208.566, 178.105], ["M9", 208.566, 179.905], ["M9", 208.566, 181.705], ["M9", 208.566, 183.505], ["M9", 208.566, 185.305], ["M9", 208.566, 187.105], ["M9", 208.566, 188.905], ["M9", 208.566, 224.505], ["M9", 208.566, 226.331], ["M9", 208.566, 228.156], ["M9", 208.566, 229.982], ["M9", 208.566, 231.808], ["M9", 208.566, 233.633], ["M9", 208.566, 235.459], ["M9", 217.288, 24.505], ["M9", 217.288, 26.105], ["M9", 217.288, 27.705], ["M9", 217.288, 29.305], ["M9", 217.288, 30.905], ["M9", 217.288, 32.505], ["M9", 217.288, 34.105], ["M9", 217.288, 35.705], ["M9", 217.288, 37.305], ["M9", 217.288, 38.905], ["M9", 217.288, 74.505], ["M9", 217.288, 76.105], ["M9", 217.288, 77.705], ["M9", 217.288, 79.305], ["M9", 217.288, 80.905], ["M9", 217.288, 82.505], ["M9", 217.288, 84.105], ["M9", 217.288, 85.705], ["M9", 217.288, 87.305], ["M9", 217.288, 88.905], ["M9", 217.288, 124.505], ["M9", 217.288, 126.305], ["M9", 217.288, 128.105], ["M9", 217.288, 129.905], ["M9", 217.288, 131.705], ["M9", 217.288, 133.505], ["M9", 217.288, 135.305], ["M9", 217.288, 137.105], ["M9", 217.288, 138.905], ["M9", 217.288, 174.505], ["M9", 217.288, 176.305], ["M9", 217.288, 178.105], ["M9", 217.288, 179.905], ["M9", 217.288, 181.705], ["M9", 217.288, 183.505], ["M9", 217.288, 185.305], ["M9", 217.288, 187.105], ["M9", 217.288, 188.905], ["M9", 217.288, 224.505], ["M9", 217.288, 226.331], ["M9", 217.288, 228.156], ["M9", 217.288, 229.982], ["M9", 217.288, 231.808], ["M9", 217.288, 233.633], ["M9", 217.288, 235.459], ["M9", 259.192, 24.505], ["M9", 259.192, 26.105], ["M9", 259.192, 27.705], ["M9", 259.192, 29.305], ["M9", 259.192, 30.905], ["M9", 259.192, 32.505], ["M9", 259.192, 34.105], ["M9", 259.192, 35.705], ["M9", 259.192, 37.305], ["M9", 259.192, 38.905], ["M9", 259.192, 74.505], ["M9", 259.192, 76.105], ["M9", 259.192, 77.705], ["M9", 259.192, 79.305], ["M9", 259.192, 80.905], ["M9", 259.192, 82.505], ["M9", 259.192, 84.105], ["M9", 259.192, 85.705], ["M9", 259.192, 87.305], ["M9", 259.192, 88.905], ["M9", 259.192, 124.505], ["M9", 259.192, 126.305], ["M9", 259.192, 128.105], ["M9", 259.192, 129.905], ["M9", 259.192, 131.705], ["M9", 259.192, 133.505], ["M9", 259.192, 135.305], ["M9", 259.192, 137.105], ["M9", 259.192, 138.905], ["M9", 259.192, 174.505], ["M9", 259.192, 176.305], ["M9", 259.192, 178.105], ["M9", 259.192, 179.905], ["M9", 259.192, 181.705], ["M9", 259.192, 183.505], ["M9", 259.192, 185.305], ["M9", 259.192, 187.105], ["M9", 259.192, 188.905], ["M9", 259.192, 224.505], ["M9", 259.192, 226.331], ["M9", 259.192, 228.156], ["M9", 259.192, 229.982], ["M9", 259.192, 231.808], ["M9", 259.192, 233.633], ["M9", 259.192, 235.459], ["M9", 266.050, 24.505], ["M9", 266.050, 26.105], ["M9", 266.050, 27.705], ["M9", 266.050, 29.305], ["M9", 266.050, 30.905], ["M9", 266.050, 32.505], ["M9", 266.050, 34.105], ["M9", 266.050, 35.705], ["M9", 266.050, 37.305], ["M9", 266.050, 38.905], ["M9", 266.050, 74.505], ["M9", 266.050, 76.105], ["M9", 266.050, 77.705], ["M9", 266.050, 79.305], ["M9", 266.050, 80.905], ["M9", 266.050, 82.505], ["M9", 266.050, 84.105], ["M9", 266.050, 85.705], ["M9", 266.050, 87.305], ["M9", 266.050, 88.905], ["M9", 266.050, 124.505], ["M9", 266.050, 126.305], ["M9", 266.050, 128.105], ["M9", 266.050, 129.905], ["M9", 266.050, 131.705], ["M9", 266.050, 133.505], ["M9", 266.050, 135.305], ["M9", 266.050, 137.105], ["M9", 266.050, 138.905], ["M9", 266.050, 174.505], ["M9", 266.050, 176.305], ["M9", 266.050, 178.105], ["M9", 266.050, 179.905], ["M9", 266.050, 181.705], ["M9", 266.050, 183.505], ["M9", 266.050, 185.305], ["M9", 266.050, 187.105], ["M9", 266.050, 188.905], ["M9", 266.050, 224.505], ["M9", 266.050, 226.331], ["M9", 266.050, 228.156], ["M9", 266.050, 229.982], ["M9", 266.050, 231.808], ["M9", 266.050, 233.633], ["M9", 266.050, 235.459], ["M9", 272.827, 24.505], ["M9", 272.827, 26.105], ["M9", 272.827, 27.705], ["M9", 272.827, 29.305], ["M9", 272.827, 30.905], ["M9", 272.827, 32.505], ["M9", 272.827, 34.105], ["M9", 272.827, 35.705], ["M9", 272.827, 37.305], ["M9", 272.827, 38.905], ["M9", 272.827, 74.505], ["M9", 272.827, 76.105], ["M9", 272.827, 77.705], ["M9", 272.827, 79.305], ["M9", 272.827, 80.905], ["M9", 272.827, 82.505], ["M9", 272.827, 84.105], ["M9", 272.827, 85.705], ["M9", 272.827, 87.305], ["M9", 272.827, 88.905], ["M9", 272.827, 124.505], ["M9", 272.827, 126.305], ["M9", 272.827, 128.105], ["M9", 272.827, 129.905], ["M9", 272.827, 131.705], ["M9", 272.827, 133.505], ["M9", 272.827, 135.305], ["M9", 272.827, 137.105], ["M9", 272.827, 138.905], ["M9", 272.827, 174.505], ["M9", 272.827, 176.305], ["M9", 272.827, 178.105], ["M9", 272.827, 179.905], ["M9", 272.827, 181.705], ["M9", 272.827, 183.505], ["M9", 272.827, 185.305], ["M9", 272.827, 187.105], ["M9", 272.827, 188.905], ["M9", 272.827, 224.505], ["M9", 272.827, 226.331], ["M9", 272.827, 228.156], ["M9", 272.827, 229.982], ["M9", 272.827, 231.808], ["M9", 272.827, 233.633], ["M9", 272.827, 235.459], ["M9", 307.954, 24.505], ["M9", 307.954, 26.105], ["M9", 307.954, 27.705], ["M9", 307.954, 29.305], ["M9", 307.954, 30.905], ["M9", 307.954, 32.505], ["M9", 307.954, 34.105], ["M9", 307.954, 35.705], ["M9", 307.954, 37.305], ["M9", 307.954, 38.905], ["M9", 307.954, 74.505], ["M9", 307.954, 76.105], ["M9", 307.954, 77.705], ["M9", 307.954, 79.305], ["M9", 307.954, 80.905], ["M9", 307.954, 82.505], ["M9", 307.954, 84.105], ["M9", 307.954, 85.705], ["M9", 307.954, 87.305], ["M9", 307.954, 88.905], ["M9", 307.954, 124.505], ["M9", 307.954, 126.305], ["M9", 307.954, 128.105], ["M9", 307.954, 129.905], ["M9", 307.954, 131.705], ["M9", 307.954, 133.505], ["M9", 307.954, 135.305], ["M9", 307.954, 137.105], ["M9", 307.954, 138.905], ["M9", 307.954, 174.505], ["M9", 307.954, 176.305], ["M9", 307.954, 178.105], ["M9", 307.954, 179.905], ["M9", 307.954, 181.705], ["M9", 307.954, 183.505], ["M9", 307.954, 185.305], ["M9", 307.954, 187.105], ["M9", 307.954, 188.905], ["M9", 307.954, 224.505], ["M9", 307.954, 226.331], ["M9", 307.954, 228.156], ["M9", 307.954, 229.982], ["M9", 307.954, 231.808], ["M9", 307.954, 233.633], ["M9", 307.954, 235.459], ["M9", 314.812, 24.505], ["M9", 314.812, 26.105], ["M9", 314.812, 27.705], ["M9", 314.812, 29.305], ["M9", 314.812, 30.905], ["M9", 314.812, 32.505], ["M9", 314.812, 34.105], ["M9", 314.812, 35.705], ["M9", 314.812, 37.305], ["M9", 314.812, 38.905], ["M9", 314.812, 74.505], ["M9", 314.812, 76.105], ["M9", 314.812, 77.705], ["M9", 314.812, 79.305], ["M9", 314.812, 80.905], ["M9", 314.812, 82.505], ["M9", 314.812, 84.105], ["M9", 314.812, 85.705], ["M9", 314.812, 87.305], ["M9", 314.812, 88.905], ["M9", 314.812, 124.505], ["M9", 314.812, 126.305], ["M9", 314.812, 128.105], ["M9", 314.812, 129.905], ["M9", 314.812, 131.705], ["M9", 314.812, 133.505], ["M9", 314.812, 135.305], ["M9", 314.812, 137.105], ["M9", 314.812, 138.905], ["M9", 314.812, 174.505], ["M9", 314.812, 176.305], ["M9", 314.812, 178.105], ["M9", 314.812, 179.905], ["M9", 314.812, 181.705], ["M9", 314.812, 183.505], ["M9", 314.812, 185.305], ["M9", 314.812, 187.105], ["M9", 314.812, 188.905], ["M9", 314.812, 224.505], ["M9", 314.812, 226.331], ["M9", 314.812, 228.156], ["M9", 314.812, 229.982], ["M9", 314.812, 231.808], ["M9", 314.812, 233.633], ["M9", 314.812, 235.459], ["M9", 321.589, 24.505], ["M9", 321.589, 26.105], ["M9", 321.589, 27.705], ["M9", 321.589, 29.305], ["M9", 321.589, 30.905], ["M9", 321.589, 32.505], ["M9", 321.589, 34.105], ["M9", 321.589, 35.705], ["M9", 321.589, 37.305], ["M9", 321.589, 38.905], ["M9", 321.589, 74.505], ["M9", 321.589, 76.105], ["M9", 321.589, 77.705], ["M9", 321.589, 79.305], ["M9", 321.589, 80.905], ["M9", 321.589, 82.505], ["M9", 321.589, 84.105], ["M9", 321.589, 85.705], ["M9", 321.589, 87.305], ["M9", 321.589, 88.905], ["M9", 321.589, 124.505], ["M9", 321.589, 126.305], ["M9", 321.589, 128.105], ["M9", 321.589, 129.905], ["M9", 321.589, 131.705], ["M9", 321.589, 133.505], ["M9", 321.589, 135.305], ["M9", 321.589, 137.105], ["M9", 321.589, 138.905], ["M9", 321.589, 174.505], ["M9", 321.589, 176.305], ["M9", 321.589, 178.105], ["M9", 321.589, 179.905], ["M9", 321.589, 181.705], ["M9", 321.589, 183.505], ["M9", 321.589, 185.305], ["M9", 321.589, 187.105], ["M9", 321.589, 188.905], ["M9", 321.589, 224.505], ["M9", 321.589, 226.331], ["M9", 321.589, 228.156], ["M9", 321.589, 229.982], ["M9", 321.589, 231.808], ["M9", 321.589, 233.633], ["M9", 321.589, 235.459]]
