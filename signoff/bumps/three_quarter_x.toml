# Feed points with both bump grids 37.5 um east and 0 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 23.348, 2.951], ["M9", 23.348, 4.777], ["M9", 23.348, 6.602], ["M9", 23.348, 8.428], ["M9", 23.348, 10.254], ["M9", 23.348, 12.079], ["M9", 23.348, 13.905], ["M9", 23.348, 49.505], ["M9", 23.348, 51.105], ["M9", 23.348, 52.705], ["M9", 23.348, 54.305], ["M9", 23.348, 55.905], ["M9", 23.348, 57.505], ["M9", 23.348, 59.105], ["M9", 23.348, 60.705], ["M9", 23.348, 62.305], ["M9", 23.348, 63.905], ["M9", 23.348, 99.505], ["M9", 23.348, 101.105], ["M9", 23.348, 102.705], ["M9", 23.348, 104.305], ["M9", 23.348, 105.905], ["M9", 23.348, 107.505], ["M9", 23.348, 109.105], ["M9", 23.348, 110.705], ["M9", 23.348, 112.305], ["M9", 23.348, 113.905], ["M9", 23.348, 149.505], ["M9", 23.348, 151.305], ["M9", 23.348, 153.105], ["M9", 23.348, 154.905], ["M9", 23.348, 156.705], ["M9", 23.348, 158.505], ["M9", 23.348, 160.305], ["M9", 23.348, 162.105], ["M9", 23.348, 163.905], ["M9", 23.348, 199.505], ["M9", 23.348, 201.305], ["M9", 23.348, 203.105], ["M9", 23.348, 204.905], ["M9", 23.348, 206.705], ["M9", 23.348, 208.505], ["M9", 23.348, 210.305], ["M9", 23.348, 212.105], ["M9", 23.348, 213.905], ["M9", 30.125, 2.951], ["M9", 30.125, 4.777], ["M9", 30.125, 6.602], ["M9", 30.125, 8.428], ["M9", 30.125, 10.254], ["M9", 30.125, 12.079], ["M9", 30.125, 13.905], ["M9", 30.125, 49.505], ["M9", 30.125, 51.105], ["M9", 30.125, 52.705], ["M9", 30.125, 54.305], ["M9", 30.125, 55.905], ["M9", 30.125, 57.505], ["M9", 30.125, 59.105], ["M9", 30.125, 60.705], ["M9", 30.125, 62.305], ["M9", 30.125, 63.905], ["M9", 30.125, 99.505], ["M9", 30.125, 101.105], ["M9", 30.125, 102.705], ["M9", 30.125, 104.305], ["M9", 30.125, 105.905], ["M9", 30.125, 107.505], ["M9", 30.125, 109.105], ["M9", 30.125, 110.705], ["M9", 30.125, 112.305], ["M9", 30.125, 113.905], ["M9", 30.125, 149.505], ["M9", 30.125, 151.305], ["M9", 30.125, 153.105], ["M9", 30.125, 154.905], ["M9", 30.125, 156.705], ["M9", 30.125, 158.505], ["M9", 30.125, 160.305], ["M9", 30.125, 162.105], ["M9", 30.125, 163.905], ["M9", 30.125, 199.505], ["M9", 30.125, 201.305], ["M9", 30.125, 203.105], ["M9", 30.125, 204.905], ["M9", 30.125, 206.705], ["M9", 30.125, 208.505], ["M9", 30.125, 210.305], ["M9", 30.125, 212.105], ["M9", 30.125, 213.905], ["M9", 72.090, 2.951], ["M9", 72.090, 4.777], ["M9", 72.090, 6.602], ["M9", 72.090, 8.428], ["M9", 72.090, 10.254], ["M9", 72.090, 12.079], ["M9", 72.090, 13.905], ["M9", 72.090, 49.505], ["M9", 72.090, 51.105], ["M9", 72.090, 52.705], ["M9", 72.090, 54.305], ["M9", 72.090, 55.905], ["M9", 72.090, 57.505], ["M9", 72.090, 59.105], ["M9", 72.090, 60.705], ["M9", 72.090, 62.305], ["M9", 72.090, 63.905], ["M9", 72.090, 99.505], ["M9", 72.090, 101.105], ["M9", 72.090, 102.705], ["M9", 72.090, 104.305], ["M9", 72.090, 105.905], ["M9", 72.090, 107.505], ["M9", 72.090, 109.105], ["M9", 72.090, 110.705], ["M9", 72.090, 112.305], ["M9", 72.090, 113.905], ["M9", 72.090, 149.505], ["M9", 72.090, 151.305], ["M9", 72.090, 153.105], ["M9", 72.090, 154.905], ["M9", 72.090, 156.705], ["M9", 72.090, 158.505], ["M9", 72.090, 160.305], ["M9", 72.090, 162.105], ["M9", 72.090, 163.905], ["M9", 72.090, 199.505], ["M9", 72.090, 201.305], ["M9", 72.090, 203.105], ["M9", 72.090, 204.905], ["M9", 72.090, 206.705], ["M9", 72.090, 208.505], ["M9", 72.090, 210.305], ["M9", 72.090, 212.105], ["M9", 72.090, 213.905], ["M9", 78.867, 2.951], ["M9", 78.867, 4.777], ["M9", 78.867, 6.602], ["M9", 78.867, 8.428], ["M9", 78.867, 10.254], ["M9", 78.867, 12.079], ["M9", 78.867, 13.905], ["M9", 78.867, 49.505], ["M9", 78.867, 51.105], ["M9", 78.867, 52.705], ["M9", 78.867, 54.305], ["M9", 78.867, 55.905], ["M9", 78.867, 57.505], ["M9", 78.867, 59.105], ["M9", 78.867, 60.705], ["M9", 78.867, 62.305], ["M9", 78.867, 63.905], ["M9", 78.867, 99.505], ["M9", 78.867, 101.105], ["M9", 78.867, 102.705], ["M9", 78.867, 104.305], ["M9", 78.867, 105.905], ["M9", 78.867, 107.505], ["M9", 78.867, 109.105], ["M9", 78.867, 110.705], ["M9", 78.867, 112.305], ["M9", 78.867, 113.905], ["M9", 78.867, 149.505], ["M9", 78.867, 151.305], ["M9", 78.867, 153.105], ["M9", 78.867, 154.905], ["M9", 78.867, 156.705], ["M9", 78.867, 158.505], ["M9", 78.867, 160.305], ["M9", 78.867, 162.105], ["M9", 78.867, 163.905], ["M9", 78.867, 199.505], ["M9", 78.867, 201.305], ["M9", 78.867, 203.105], ["M9", 78.867, 204.905], ["M9", 78.867, 206.705], ["M9", 78.867, 208.505], ["M9", 78.867, 210.305], ["M9", 78.867, 212.105], ["M9", 78.867, 213.905], ["M9", 85.644, 2.951], ["M9", 85.644, 4.777], ["M9", 85.644, 6.602], ["M9", 85.644, 8.428], ["M9", 85.644, 10.254], ["M9", 85.644, 12.079], ["M9", 85.644, 13.905], ["M9", 85.644, 49.505], ["M9", 85.644, 51.105], ["M9", 85.644, 52.705], ["M9", 85.644, 54.305], ["M9", 85.644, 55.905], ["M9", 85.644, 57.505], ["M9", 85.644, 59.105], ["M9", 85.644, 60.705], ["M9", 85.644, 62.305], ["M9", 85.644, 63.905], ["M9", 85.644, 99.505], ["M9", 85.644, 101.105], ["M9", 85.644, 102.705], ["M9", 85.644, 104.305], ["M9", 85.644, 105.905], ["M9", 85.644, 107.505], ["M9", 85.644, 109.105], ["M9", 85.644, 110.705], ["M9", 85.644, 112.305], ["M9", 85.644, 113.905], ["M9", 85.644, 149.505], ["M9", 85.644, 151.305], ["M9", 85.644, 153.105], ["M9", 85.644, 154.905], ["M9", 85.644, 156.705], ["M9", 85.644, 158.505], ["M9", 85.644, 160.305], ["M9", 85.644, 162.105], ["M9", 85.644, 163.905], ["M9", 85.644, 199.505], ["M9", 85.644, 201.305], ["M9", 85.644, 203.105], ["M9", 85.644, 204.905], ["M9", 85.644, 206.705], ["M9", 85.644, 208.505], ["M9", 85.644, 210.305], ["M9", 85.644, 212.105], ["M9", 85.644, 213.905], ["M9", 122.718, 2.951], ["M9", 122.718, 4.777], ["M9", 122.718, 6.602], ["M9", 122.718, 8.428], ["M9", 122.718, 10.254], ["M9", 122.718, 12.079], ["M9", 122.718, 13.905], ["M9", 122.718, 49.505], ["M9", 122.718, 51.105], ["M9", 122.718, 52.705], ["M9", 122.718, 54.305], ["M9", 122.718, 55.905], ["M9", 122.718, 57.505], ["M9", 122.718, 59.105], ["M9", 122.718, 60.705], ["M9", 122.718, 62.305], ["M9", 122.718, 63.905], ["M9", 122.718, 99.505], ["M9", 122.718, 101.105], ["M9", 122.718, 102.705], ["M9", 122.718, 104.305], ["M9", 122.718, 105.905], ["M9", 122.718, 107.505], ["M9", 122.718, 109.105], ["M9", 122.718, 110.705], ["M9", 122.718, 112.305], ["M9", 122.718, 113.905], ["M9", 122.718, 149.505], ["M9", 122.718, 151.305], ["M9", 122.718, 153.105], ["M9", 122.718, 154.905], ["M9", 122.718, 156.705], ["M9", 122.718, 158.505], ["M9", 122.718, 160.305], ["M9", 122.718, 162.105], ["M9", 122.718, 163.905], ["M9", 122.718, 199.505], ["M9", 122.718, 201.305], ["M9", 122.718, 203.105], ["M9", 122.718, 204.905], ["M9", 122.718, 206.705], ["M9", 122.718, 208.505], ["M9", 122.718, 210.305], ["M9", 122.718, 212.105], ["M9", 122.718, 213.905], ["M9", 133.390, 2.951], ["M9", 133.390, 4.777], ["M9", 133.390, 6.602], ["M9", 133.390, 8.428], ["M9", 133.390, 10.254], ["M9", 133.390, 12.079], ["M9", 133.390, 13.905], ["M9", 133.390, 49.505], ["M9", 133.390, 51.105], ["M9", 133.390, 52.705], ["M9", 133.390, 54.305], ["M9", 133.390, 55.905], ["M9", 133.390, 57.505], ["M9", 133.390, 59.105], ["M9", 133.390, 60.705], ["M9", 133.390, 62.305], ["M9", 133.390, 63.905], ["M9", 133.390, 99.505], ["M9", 133.390, 101.105], ["M9", 133.390, 102.705], ["M9", 133.390, 104.305], ["M9", 133.390, 105.905], ["M9", 133.390, 107.505], ["M9", 133.390, 109.105], ["M9", 133.390, 110.705], ["M9", 133.390, 112.305], ["M9", 133.390, 113.905], ["M9", 133.390, 149.505], ["M9", 133.390, 151.305], ["M9", 133.390, 153.105], ["M9", 133.390, 154.905], ["M9", 133.390, 156.705], ["M9", 133.390, 158.505], ["M9", 133.390, 160.305], ["M9", 133.390, 162.105], ["M9", 133.390, 163.905], ["M9", 133.390, 199.505], ["M9", 133.390, 201.305], ["M9", 133.390, 203.105], ["M9", 133.390, 204.905], ["M9", 133.390, 206.705], ["M9", 133.390, 208.505], ["M9", 133.390, 210.305], ["M9", 133.390, 212.105], ["M9", 133.390, 213.905], ["M9", 173.764, 2.951], ["M9", 173.764, 4.777], ["M9", 173.764, 6.602], ["M9", 173.764, 8.428], ["M9", 173.764, 10.254], ["M9", 173.764, 12.079], ["M9", 173.764, 13.905], ["M9", 173.764, 49.505], ["M9", 173.764, 51.105], ["M9", 173.764, 52.705], ["M9", 173.764, 54.305], ["M9", 173.764, 55.905], ["M9", 173.764, 57.505], ["M9", 173.764, 59.105], ["M9", 173.764, 60.705], ["M9", 173.764, 62.305], ["M9", 173.764, 63.905], ["M9", 173.764, 99.505], ["M9", 173.764, 101.105], ["M9", 173.764, 102.705], ["M9", 173.764, 104.305], ["M9", 173.764, 105.905], ["M9", 173.764, 107.505], ["M9", 173.764, 109.105], ["M9", 173.764, 110.705], ["M9", 173.764, 112.305], ["M9", 173.764, 113.905], ["M9", 173.764, 149.505], ["M9", 173.764, 151.305], ["M9", 173.764, 153.105], ["M9", 173.764, 154.905], ["M9", 173.764, 156.705], ["M9", 173.764, 158.505], ["M9", 173.764, 160.305], ["M9", 173.764, 162.105], ["M9", 173.764, 163.905], ["M9", 173.764, 199.505], ["M9", 173.764, 201.305], ["M9", 173.764, 203.105], ["M9", 173.764, 204.905], ["M9", 173.764, 206.705], ["M9", 173.764, 208.505], ["M9", 173.764, 210.305], ["M9", 173.764, 212.105], ["M9", 173.764, 213.905], ["M9", 184.431, 2.951], ["M9", 184.431, 4.777], ["M9", 184.431, 6.602], ["M9", 184.431, 8.428], ["M9", 184.431, 10.254], ["M9", 184.431, 12.079], ["M9", 184.431, 13.905], ["M9", 184.431, 49.505], ["M9", 184.431, 51.105], ["M9", 184.431, 52.705], ["M9", 184.431, 54.305], ["M9", 184.431, 55.905], ["M9", 184.431, 57.505], ["M9", 184.431, 59.105], ["M9", 184.431, 60.705], ["M9", 184.431, 62.305], ["M9", 184.431, 63.905], ["M9", 184.431, 99.505], ["M9", 184.431, 101.105], ["M9", 184.431, 102.705], ["M9", 184.431, 104.305], ["M9", 184.431, 105.905], ["M9", 184.431, 107.505], ["M9", 184.431, 109.105], ["M9", 184.431, 110.705], ["M9", 184.431, 112.305], ["M9", 184.431, 113.905], ["M9", 184.431, 149.505], ["M9", 184.431, 151.305], ["M9", 184.431, 153.105], ["M9", 184.431, 154.905], ["M9", 184.431, 156.705], ["M9", 184.431, 158.505], ["M9", 184.431, 160.305], ["M9", 184.431, 162.105], ["M9", 184.431, 163.905], ["M9", 184.431, 199.505], ["M9", 184.431, 201.305], ["M9", 184.431, 203.105], ["M9", 184.431, 204.905], ["M9", 184.431, 206.705], ["M9", 184.431, 208.505], ["M9", 184.431, 210.305], ["M9", 184.431, 212.105], ["M9", 184.431, 213.905], ["M9", 221.265, 2.951], ["M9", 221.265, 4.777], ["M9", 221.265, 6.602], ["M9", 221.265, 8.428], ["M9", 221.265, 10.254], ["M9", 221.265, 12.079], ["M9", 221.265, 13.905], ["M9", 221.265, 49.505], ["M9", 221.265, 51.105], ["M9", 221.265, 52.705], ["M9", 221.265, 54.305], ["M9", 221.265, 55.905], ["M9", 221.265, 57.505], ["M9", 221.265, 59.105], ["M9", 221.265, 60.705], ["M9", 221.265, 62.305], ["M9", 221.265, 63.905], ["M9", 221.265, 99.505], ["M9", 221.265, 101.105], ["M9", 221.265, 102.705], ["M9", 221.265, 104.305], ["M9", 221.265, 105.905], ["M9", 221.265, 107.505], ["M9", 221.265, 109.105], ["M9", 221.265, 110.705], ["M9", 221.265, 112.305], ["M9", 221.265, 113.905], ["M9", 221.265, 149.505], ["M9", 221.265, 151.305], ["M9", 221.265, 153.105], ["M9", 221.265, 154.905], ["M9", 221.265, 156.705], ["M9", 221.265, 158.505], ["M9", 221.265, 160.305], ["M9", 221.265, 162.105], ["M9", 221.265, 163.905], ["M9", 221.265, 199.505], ["M9", 221.265, 201.305], ["M9", 221.265, 203.105], ["M9", 221.265, 204.905], ["M9", 221.265, 206.705], ["M9", 221.265, 208.505], ["M9", 221.265, 210.305], ["M9", 221.265, 212.105], ["M9", 221.265, 213.905], ["M9", 228.042, 2.951], ["M9", 228.042, 4.777], ["M9", 228.042, 6.602], ["M9", 228.042, 8.428], ["M9", 228.042, 10.254], ["M9", 228.042, 12.079], ["M9", 228.042, 13.905], ["M9", 228.042, 49.505], ["M9", 228.042, 51.105], ["M9", 228.042, 52.705], ["M9", 228.042, 54.305], ["M9", 228.042, 55.905], ["M9", 228.042, 57.505], ["M9", 228.042, 59.105], ["M9", 228.042, 60.705], ["M9", 228.042, 62.305], ["M9", 228.042, 63.905], ["M9", 228.042, 99.505], ["M9", 228.042, 101.105], ["M9", 228.042, 102.705], ["M9", 228.042, 104.305], ["M9", 228.042, 105.905], ["M9", 228.042, 107.505], ["M9", 228.042, 109.105], ["M9", 228.042, 110.705], ["M9", 228.042, 112.305], ["M9", 228.042, 113.905], ["M9", 228.042, 149.505], ["M9", 228.042, 151.305], ["M9", 228.042, 153.105], ["M9", 228.042, 154.905], ["M9", 228.042, 156.705], ["M9", 228.042, 158.505], ["M9", 228.042, 160.305], ["M9", 228.042, 162.105], ["M9", 228.042, 163.905], ["M9", 228.042, 199.505], ["M9", 228.042, 201.305], ["M9", 228.042, 203.105], ["M9", 228.042, 204.905], ["M9", 228.042, 206.705], ["M9", 228.042, 208.505], ["M9", 228.042, 210.305], ["M9", 228.042, 212.105], ["M9", 228.042, 213.905], ["M9", 235.440, 2.951], ["M9", 235.440, 4.777], ["M9", 235.440, 6.602], ["M9", 235.440, 8.428], ["M9", 235.440, 10.254], ["M9", 235.440, 12.079], ["M9", 235.440, 13.905], ["M9", 235.440, 49.505], ["M9", 235.440, 51.105], ["M9", 235.440, 52.705], ["M9", 235.440, 54.305], ["M9", 235.440, 55.905], ["M9", 235.440, 57.505], ["M9", 235.440, 59.105], ["M9", 235.440, 60.705], ["M9", 235.440, 62.305], ["M9", 235.440, 63.905], ["M9", 235.440, 99.505], ["M9", 235.440, 101.105], ["M9", 235.440, 102.705], ["M9", 235.440, 104.305], ["M9", 235.440, 105.905], ["M9", 235.440, 107.505], ["M9", 235.440, 109.105], ["M9", 235.440, 110.705], ["M9", 235.440, 112.305], ["M9", 235.440, 113.905], ["M9", 235.440, 149.505], ["M9", 235.440, 151.305], ["M9", 235.440, 153.105], ["M9", 235.440, 154.905], ["M9", 235.440, 156.705], ["M9", 235.440, 158.505], ["M9", 235.440, 160.305], ["M9", 235.440, 162.105], ["M9", 235.440, 163.905], ["M9", 235.440, 199.505], ["M9", 235.440, 201.305], ["M9", 235.440, 203.105], ["M9", 235.440, 204.905], ["M9", 235.440, 206.705], ["M9", 235.440, 208.505], ["M9", 235.440, 210.305], ["M9", 235.440, 212.105], ["M9", 235.440, 213.905], ["M9", 270.027, 2.951], ["M9", 270.027, 4.777], ["M9", 270.027, 6.602], ["M9", 270.027, 8.428], ["M9", 270.027, 10.254], ["M9", 270.027, 12.079], ["M9", 270.027, 13.905], ["M9", 270.027, 49.505], ["M9", 270.027, 51.105], ["M9", 270.027, 52.705], ["M9", 270.027, 54.305], ["M9", 270.027, 55.905], ["M9", 270.027, 57.505], ["M9", 270.027, 59.105], ["M9", 270.027, 60.705], ["M9", 270.027, 62.305], ["M9", 270.027, 63.905], ["M9", 270.027, 99.505], ["M9", 270.027, 101.105], ["M9", 270.027, 102.705], ["M9", 270.027, 104.305], ["M9", 270.027, 105.905], ["M9", 270.027, 107.505], ["M9", 270.027, 109.105], ["M9", 270.027, 110.705], ["M9", 270.027, 112.305], ["M9", 270.027, 113.905], ["M9", 270.027, 149.505], ["M9", 270.027, 151.305], ["M9", 270.027, 153.105], ["M9", 270.027, 154.905], ["M9", 270.027, 156.705], ["M9", 270.027, 158.505], ["M9", 270.027, 160.305], ["M9", 270.027, 162.105], ["M9", 270.027, 163.905], ["M9", 270.027, 199.505], ["M9", 270.027, 201.305], ["M9", 270.027, 203.105], ["M9", 270.027, 204.905], ["M9", 270.027, 206.705], ["M9", 270.027, 208.505], ["M9", 270.027, 210.305], ["M9", 270.027, 212.105], ["M9", 270.027, 213.905], ["M9", 276.804, 2.951], ["M9", 276.804, 4.777], ["M9", 276.804, 6.602], ["M9", 276.804, 8.428], ["M9", 276.804, 10.254], ["M9", 276.804, 12.079], ["M9", 276.804, 13.905], ["M9", 276.804, 49.505], ["M9", 276.804, 51.105], ["M9", 276.804, 52.705], ["M9", 276.804, 54.305], ["M9", 276.804, 55.905], ["M9", 276.804, 57.505], ["M9", 276.804, 59.105], ["M9", 276.804, 60.705], ["M9", 276.804, 62.305], ["M9", 276.804, 63.905], ["M9", 276.804, 99.505], ["M9", 276.804, 101.105], ["M9", 276.804, 102.705], ["M9", 276.804, 104.305], ["M9", 276.804, 105.905], ["M9", 276.804, 107.505], ["M9", 276.804, 109.105], ["M9", 276.804, 110.705], ["M9", 276.804, 112.305], ["M9", 276.804, 113.905], ["M9", 276.804, 149.505], ["M9", 276.804, 151.305], ["M9", 276.804, 153.105], ["M9", 276.804, 154.905], ["M9", 276.804, 156.705], ["M9", 276.804, 158.505], ["M9", 276.804, 160.305], ["M9", 276.804, 162.105], ["M9", 276.804, 163.905], ["M9", 276.804, 199.505], ["M9", 276.804, 201.305], ["M9", 276.804, 203.105], ["M9", 276.804, 204.905], ["M9", 276.804, 206.705], ["M9", 276.804, 208.505], ["M9", 276.804, 210.305], ["M9", 276.804, 212.105], ["M9", 276.804, 213.905], ["M9", 284.202, 2.951], ["M9", 284.202, 4.777], ["M9", 284.202, 6.602], ["M9", 284.202, 8.428], ["M9", 284.202, 10.254], ["M9", 284.202, 12.079], ["M9", 284.202, 13.905], ["M9", 284.202, 49.505], ["M9", 284.202, 51.105], ["M9", 284.202, 52.705], ["M9", 284.202, 54.305], ["M9", 284.202, 55.905], ["M9", 284.202, 57.505], ["M9", 284.202, 59.105], ["M9", 284.202, 60.705], ["M9", 284.202, 62.305], ["M9", 284.202, 63.905], ["M9", 284.202, 99.505], ["M9", 284.202, 101.105], ["M9", 284.202, 102.705], ["M9", 284.202, 104.305], ["M9", 284.202, 105.905], ["M9", 284.202, 107.505], ["M9", 284.202, 109.105], ["M9", 284.202, 110.705], ["M9", 284.202, 112.305], ["M9", 284.202, 113.905], ["M9", 284.202, 149.505], ["M9", 284.202, 151.305], ["M9", 284.202, 153.105], ["M9", 284.202, 154.905], ["M9", 284.202, 156.705], ["M9", 284.202, 158.505], ["M9", 284.202, 160.305], ["M9", 284.202, 162.105], ["M9", 284.202, 163.905], ["M9", 284.202, 199.505], ["M9", 284.202, 201.305], ["M9", 284.202, 203.105], ["M9", 284.202, 204.905], ["M9", 284.202, 206.705], ["M9", 284.202, 208.505], ["M9", 284.202, 210.305], ["M9", 284.202, 212.105], ["M9", 284.202, 213.905], ["M9", 325.566, 2.951], ["M9", 325.566, 4.777], ["M9", 325.566, 6.602], ["M9", 325.566, 8.428], ["M9", 325.566, 10.254], ["M9", 325.566, 12.079], ["M9", 325.566, 13.905], ["M9", 325.566, 49.505], ["M9", 325.566, 51.105], ["M9", 325.566, 52.705], ["M9", 325.566, 54.305], ["M9", 325.566, 55.905], ["M9", 325.566, 57.505], ["M9", 325.566, 59.105], ["M9", 325.566, 60.705], ["M9", 325.566, 62.305], ["M9", 325.566, 63.905], ["M9", 325.566, 99.505], ["M9", 325.566, 101.105], ["M9", 325.566, 102.705], ["M9", 325.566, 104.305], ["M9", 325.566, 105.905], ["M9", 325.566, 107.505], ["M9", 325.566, 109.105], ["M9", 325.566, 110.705], ["M9", 325.566, 112.305], ["M9", 325.566, 113.905], ["M9", 325.566, 149.505], ["M9", 325.566, 151.305], ["M9", 325.566, 153.105], ["M9", 325.566, 154.905], ["M9", 325.566, 156.705], ["M9", 325.566, 158.505], ["M9", 325.566, 160.305], ["M9", 325.566, 162.105], ["M9", 325.566, 163.905], ["M9", 325.566, 199.505], ["M9", 325.566, 201.305], ["M9", 325.566, 203.105], ["M9", 325.566, 204.905], ["M9", 325.566, 206.705], ["M9", 325.566, 208.505], ["M9", 325.566, 210.305], ["M9", 325.566, 212.105], ["M9", 325.566, 213.905], ["M9", 334.456, 2.951], ["M9", 334.456, 4.777], ["M9", 334.456, 6.602], ["M9", 334.456, 8.428], ["M9", 334.456, 10.254], ["M9", 334.456, 12.079], ["M9", 334.456, 13.905], ["M9", 334.456, 49.505], ["M9", 334.456, 51.105], ["M9", 334.456, 52.705], ["M9", 334.456, 54.305], ["M9", 334.456, 55.905], ["M9", 334.456, 57.505], ["M9", 334.456, 59.105], ["M9", 334.456, 60.705], ["M9", 334.456, 62.305], ["M9", 334.456, 63.905], ["M9", 334.456, 99.505], ["M9", 334.456, 101.105], ["M9", 334.456, 102.705], ["M9", 334.456, 104.305], ["M9", 334.456, 105.905], ["M9", 334.456, 107.505], ["M9", 334.456, 109.105], ["M9", 334.456, 110.705], ["M9", 334.456, 112.305], ["M9", 334.456, 113.905], ["M9", 334.456, 149.505], ["M9", 334.456, 151.305], ["M9", 334.456, 153.105], ["M9", 334.456, 154.905], ["M9", 334.456, 156.705], ["M9", 334.456, 158.505], ["M9", 334.456, 160.305], ["M9", 334.456, 162.105], ["M9", 334.456, 163.905], ["M9", 334.456, 199.505], ["M9", 334.456, 201.305], ["M9", 334.456, 203.105], ["M9", 334.456, 204.905], ["M9", 334.456, 206.705], ["M9", 334.456, 208.505], ["M9", 334.456, 210.305], ["M9", 334.456, 212.105], ["M9", 334.456, 213.905]]
sources.VSS = [["M9", 7.760, 24.505], ["M9", 7.760, 26.105], ["M9", 7.760, 27.705], ["M9", 7.760, 29.305], ["M9", 7.760, 30.905], ["M9", 7.760, 32.505], ["M9", 7.760, 34.105], ["M9", 7.760, 35.705], ["M9", 7.760, 37.305], ["M9", 7.760, 38.905], ["M9", 7.760, 74.505], ["M9", 7.760, 76.105], ["M9", 7.760, 77.705], ["M9", 7.760, 79.305], ["M9", 7.760, 80.905], ["M9", 7.760, 82.505], ["M9", 7.760, 84.105], ["M9", 7.760, 85.705], ["M9", 7.760, 87.305], ["M9", 7.760, 88.905], ["M9", 7.760, 124.505], ["M9", 7.760, 126.305], ["M9", 7.760, 128.105], ["M9", 7.760, 129.905], ["M9", 7.760, 131.705], ["M9", 7.760, 133.505], ["M9", 7.760, 135.305], ["M9", 7.760, 137.105], ["M9", 7.760, 138.905], ["M9", 7.760, 174.505], ["M9", 7.760, 176.305], ["M9", 7.760, 178.105], ["M9", 7.760, 179.905], ["M9", 7.760, 181.705], ["M9", 7.760, 183.505], ["M9", 7.760, 185.305], ["M9", 7.760, 187.105], ["M9", 7.760, 188.905], ["M9", 7.760, 224.505], ["M9", 7.760, 226.331], ["M9", 7.760, 228.156], ["M9", 7.760, 229.982], ["M9", 7.760, 231.808], ["M9", 7.760, 233.633], ["M9", 7.760, 235.459], ["M9", 47.090, 24.505], ["M9", 47.090, 26.105], ["M9", 47.090, 27.705], ["M9", 47.090, 29.305], ["M9", 47.090, 30.905], ["M9", 47.090, 32.505], ["M9", 47.090, 34.105], ["M9", 47.090, 35.705], ["M9", 47.090, 37.305], ["M9", 47.090, 38.905], ["M9", 47.090, 74.505], ["M9", 47.090, 76.105], ["M9", 47.090, 77.705], ["M9", 47.090, 79.305], ["M9", 47.090, 80.905], ["M9", 47.090, 82.505], ["M9", 47.090, 84.105], ["M9", 47.090, 85.705], ["M9", 47.090, 87.305], ["M9", 47.090, 88.905], ["M9", 47.090, 124.505], ["M9", 47.090, 126.305], ["M9", 47.090, 128.105], ["M9", 47.090, 129.905], ["M9", 47.090, 131.705], ["M9", 47.090, 133.505], ["M9", 47.090, 135.305], ["M9", 47.090, 137.105], ["M9", 47.090, 138.905], ["M9", 47.090, 174.505], ["M9", 47.090, 176.305], ["M9", 47.090, 178.105], ["M9", 47.090, 179.905], ["M9", 47.090, 181.705], ["M9", 47.090, 183.505], ["M9", 47.090, 185.305], ["M9", 47.090, 187.105], ["M9", 47.090, 188.905], ["M9", 47.090, 224.505], ["M9", 47.090, 226.331], ["M9", 47.090, 228.156], ["M9", 47.090, 229.982], ["M9", 47.090, 231.808], ["M9", 47.090, 233.633], ["M9", 47.090, 235.459], ["M9", 54.478, 24.505], ["M9", 54.478, 26.105], ["M9", 54.478, 27.705], ["M9", 54.478, 29.305], ["M9", 54.478, 30.905], ["M9", 54.478, 32.505], ["M9", 54.478, 34.105], ["M9", 54.478, 35.705], ["M9", 54.478, 37.305], ["M9", 54.478, 38.905], ["M9", 54.478, 74.505], ["M9", 54.478, 76.105], ["M9", 54.478, 77.705], ["M9", 54.478, 79.305], ["M9", 54.478, 80.905], ["M9", 54.478, 82.505], ["M9", 54.478, 84.105], ["M9", 54.478, 85.705], ["M9", 54.478, 87.305], ["M9", 54.478, 88.905], ["M9", 54.478, 124.505], ["M9", 54.478, 126.305], ["M9", 54.478, 128.105], ["M9", 54.478, 129.905], ["M9", 54.478, 131.705], ["M9", 54.478, 133.505], ["M9", 54.478, 135.305], ["M9", 54.478, 137.105], ["M9", 54.478, 138.905], ["M9", 54.478, 174.505], ["M9", 54.478, 176.305], ["M9", 54.478, 178.105], ["M9", 54.478, 179.905], ["M9", 54.478, 181.705], ["M9", 54.478, 183.505], ["M9", 54.478, 185.305], ["M9", 54.478, 187.105], ["M9", 54.478, 188.905], ["M9", 54.478, 224.505], ["M9", 54.478, 226.331], ["M9", 54.478, 228.156], ["M9", 54.478, 229.982], ["M9", 54.478, 231.808], ["M9", 54.478, 233.633], ["M9", 54.478, 235.459], ["M9", 95.842, 24.505], ["M9", 95.842, 26.105], ["M9", 95.842, 27.705], ["M9", 95.842, 29.305], ["M9", 95.842, 30.905], ["M9", 95.842, 32.505], ["M9", 95.842, 34.105], ["M9", 95.842, 35.705], ["M9", 95.842, 37.305], ["M9", 95.842, 38.905], ["M9", 95.842, 74.505], ["M9", 95.842, 76.105], ["M9", 95.842, 77.705], ["M9", 95.842, 79.305], ["M9", 95.842, 80.905], ["M9", 95.842, 82.505], ["M9", 95.842, 84.105], ["M9", 95.842, 85.705], ["M9", 95.842, 87.305], ["M9", 95.842, 88.905], ["M9", 95.842, 124.505], ["M9", 95.842, 126.305], ["M9", 95.842, 128.105], ["M9", 95.842, 129.905], ["M9", 95.842, 131.705], ["M9", 95.842, 133.505], ["M9", 95.842, 135.305], ["M9", 95.842, 137.105], ["M9", 95.842, 138.905], ["M9", 95.842, 174.505], ["M9", 95.842, 176.305], ["M9", 95.842, 178.105], ["M9", 95.842, 179.905], ["M9", 95.842, 181.705], ["M9", 95.842, 183.505], ["M9", 95.842, 185.305], ["M9", 95.842, 187.105], ["M9", 95.842, 188.905], ["M9", 95.842, 224.505], ["M9", 95.842, 226.331], ["M9", 95.842, 228.156], ["M9", 95.842, 229.982], ["M9", 95.842, 231.808], ["M9", 95.842, 233.633], ["M9", 95.842, 235.459], ["M9", 103.240, 24.505], ["M9", 103.240, 26.105], ["M9", 103.240, 27.705], ["M9", 103.240, 29.305], ["M9", 103.240, 30.905], ["M9", 103.240, 32.505], ["M9", 103.240, 34.105], ["M9", 103.240, 35.705], ["M9", 103.240, 37.305], ["M9", 103.240, 38.905], ["M9", 103.240, 74.505], ["M9", 103.240, 76.105], ["M9", 103.240, 77.705], ["M9", 103.240, 79.305], ["M9", 103.240, 80.905], ["M9", 103.240, 82.505], ["M9", 103.240, 84.105], ["M9", 103.240, 85.705], ["M9", 103.240, 87.305], ["M9", 103.240, 88.905], ["M9", 103.240, 124.505], ["M9", 103.240, 126.305], ["M9", 103.240, 128.105], ["M9", 103.240, 129.905], ["M9", 103.240, 131.705], ["M9", 103.240, 133.505], ["M9", 103.240, 135.305], ["M9", 103.240, 137.105], ["M9", 103.240, 138.905], ["M9", 103.240, 174.505], ["M9", 103.240, 176.305], ["M9", 103.240, 178.105], ["M9", 103.240, 179.905], ["M9", 103.240, 181.705], ["M9", 103.240, 183.505], ["M9", 103.240, 185.305], ["M9", 103.240, 187.105], ["M9", 103.240, 188.905], ["M9", 103.240, 224.505], ["M9", 103.240, 226.331], ["M9", 103.240, 228.156], ["M9", 103.240, 229.982], ["M9", 103.240, 231.808], ["M9", 103.240, 233.633], ["M9", 103.240, 235.459], ["M9", 110.017, 24.505], ["M9", 110.017, 26.105], ["M9", 110.017, 27.705], ["M9", 110.017, 29.305], ["M9", 110.017, 30.905], ["M9", 110.017, 32.505], ["M9", 110.017, 34.105], ["M9", 110.017, 35.705], ["M9", 110.017, 37.305], ["M9", 110.017, 38.905], ["M9", 110.017, 74.505], ["M9", 110.017, 76.105], ["M9", 110.017, 77.705], ["M9", 110.017, 79.305], ["M9", 110.017, 80.905], ["M9", 110.017, 82.505], ["M9", 110.017, 84.105], ["M9", 110.017, 85.705], ["M9", 110.017, 87.305], ["M9", 110.017, 88.905], ["M9", 110.017, 124.505], ["M9", 110.017, 126.305], ["M9", 110.017, 128.105], ["M9", 110.017, 129.905], ["M9", 110.017, 131.705], ["M9", 110.017, 133.505], ["M9", 110.017, 135.305], ["M9", 110.017, 137.105], ["M9", 110.017, 138.905], ["M9", 110.017, 174.505], ["M9", 110.017, 176.305], ["M9", 110.017, 178.105], ["M9", 110.017, 179.905], ["M9", 110.017, 181.705], ["M9", 110.017, 183.505], ["M9", 110.017, 185.305], ["M9", 110.017, 187.105], ["M9", 110.017, 188.905], ["M9", 110.017, 224.505], ["M9", 110.017, 226.331], ["M9", 110.017, 228.156], ["M9", 110.017, 229.982], ["M9", 110.017, 231.808], ["M9", 110.017, 233.633], ["M9", 110.017, 235.459], ["M9", 146.862, 24.505], ["M9", 146.862, 26.105], ["M9", 146.862, 27.705], ["M9", 146.862, 29.305], ["M9", 146.862, 30.905], ["M9", 146.862, 32.505], ["M9", 146.862, 34.105], ["M9", 146.862, 35.705], ["M9", 146.862, 37.305], ["M9", 146.862, 38.905], ["M9", 146.862, 74.505], ["M9", 146.862, 76.105], ["M9", 146.862, 77.705], ["M9", 146.862, 79.305], ["M9", 146.862, 80.905], ["M9", 146.862, 82.505], ["M9", 146.862, 84.105], ["M9", 146.862, 85.705], ["M9", 146.862, 87.305], ["M9", 146.862, 88.905], ["M9", 146.862, 124.505], ["M9", 146.862, 126.305], ["M9", 146.862, 128.105], ["M9", 146.862, 129.905], ["M9", 146.862, 131.705], ["M9", 146.862, 133.505], ["M9", 146.862, 135.305], ["M9", 146.862, 137.105], ["M9", 146.862, 138.905], ["M9", 146.862, 174.505], ["M9", 146.862, 176.305], ["M9", 146.862, 178.105], ["M9", 146.862, 179.905], ["M9", 146.862, 181.705], ["M9", 146.862, 183.505], ["M9", 146.862, 185.305], ["M9", 146.862, 187.105], ["M9", 146.862, 188.905], ["M9", 146.862, 224.505], ["M9", 146.862, 226.331], ["M9", 146.862, 228.156], ["M9", 146.862, 229.982], ["M9", 146.862, 231.808], ["M9", 146.862, 233.633], ["M9", 146.862, 235.459], ["M9", 157.534, 24.505], ["M9", 157.534, 26.105], ["M9", 157.534, 27.705], ["M9", 157.534, 29.305], ["M9", 157.534, 30.905], ["M9", 157.534, 32.505], ["M9", 157.534, 34.105], ["M9", 157.534, 35.705], ["M9", 157.534, 37.305], ["M9", 157.534, 38.905], ["M9", 157.534, 74.505], ["M9", 157.534, 76.105], ["M9", 157.534, 77.705], ["M9", 157.534, 79.305], ["M9", 157.534, 80.905], ["M9", 157.534, 82.505], ["M9", 157.534, 84.105], ["M9", 157.534, 85.705], ["M9", 157.534, 87.305], ["M9", 157.534, 88.905], ["M9", 157.534, 124.505], ["M9", 157.534, 126.305], ["M9", 157.534, 128.105], ["M9", 157.534, 129.905], ["M9", 157.534, 131.705], ["M9", 157.534, 133.505], ["M9", 157.534, 135.305], ["M9", 157.534, 137.105], ["M9", 157.534, 138.905], ["M9", 157.534, 174.505], ["M9", 157.534, 176.305], ["M9", 157.534, 178.105], ["M9", 157.534, 179.905], ["M9", 157.534, 181.705], ["M9", 157.534, 183.505], ["M9", 157.534, 185.305], ["M9", 157.534, 187.105], ["M9", 157.534, 188.905], ["M9", 157.534, 224.505], ["M9", 157.534, 226.331], ["M9", 157.534, 228.156], ["M9", 157.534, 229.982], ["M9", 157.534, 231.808], ["M9", 157.534, 233.633], ["M9", 157.534, 235.459], ["M9", 197.899, 24.505], ["M9", 197.899, 26.105], ["M9", 197.899, 27.705], ["M9", 197.899, 29.305], ["M9", 197.899, 30.905], ["M9", 197.899, 32.505], ["M9", 197.899, 34.105], ["M9", 197.899, 35.705], ["M9", 197.899, 37.305], ["M9", 197.899, 38.905], ["M9", 197.899, 74.505], ["M9", 197.899, 76.105], ["M9", 197.899, 77.705], ["M9", 197.899, 79.305], ["M9", 197.899, 80.905], ["M9", 197.899, 82.505], ["M9", 197.899, 84.105], ["M9", 197.899, 85.705], ["M9", 197.899, 87.305], ["M9", 197.899, 88.905], ["M9", 197.899, 124.505], ["M9", 197.899, 126.305], ["M9", 197.899, 128.105], ["M9", 197.899, 129.905], ["M9", 197.899, 131.705], ["M9", 197.899, 133.505], ["M9", 197.899, 135.305], ["M9", 197.899, 137.105], ["M9", 197.899, 138.905], ["M9", 197.899, 174.505], ["M9", 197.899, 176.305], ["M9", 197.899, 178.105], ["M9", 197.899, 179.905], ["M9", 197.899, 181.705], ["M9", 197.899, 183.505], ["M9", 197.899, 185.305], ["M9", 197.899, 187.105], ["M9", 197.899, 188.905], ["M9", 197.899, 224.505], ["M9", 197.899, 226.331], ["M9", 197.899, 228.156], ["M9", 197.899, 229.982], ["M9", 197.899, 231.808], ["M9", 197.899, 233.633], ["M9", 197.899, 235.459], ["M9", 208.566, 24.505], ["M9", 208.566, 26.105], ["M9", 208.566, 27.705], ["M9", 208.566, 29.305], ["M9", 208.566, 30.905], ["M9", 208.566, 32.505], ["M9", 208.566, 34.105], ["M9", 208.566, 35.705], ["M9", 208.566, 37.305], ["M9", 208.566, 38.905], ["M9", 208.566, 74.505], ["M9", 208.566, 76.105], ["M9", 208.566, 77.705], ["M9", 208.566, 79.305], ["M9", 208.566, 80.905], ["M9", 208.566, 82.505], ["M9", 208.566, 84.105], ["M9", 208.566, 85.705], ["M9", 208.566, 87.305], ["M9", 208.566, 88.905], ["M9", 208.566, 124.505], ["M9", 208.566, 126.305], ["M9", 208.566, 128.105], ["M9", 208.566, 129.905], ["M9", 208.566, 131.705], ["M9", 208.566, 133.505], ["M9", 208.566, 135.305], ["M9", 208.566, 137.105], ["M9", 208.566, 138.905], ["M9", 208.566, 174.505], ["M9", 208.566, 176.305], ["M9", 208.566, 178.105], ["M9", 208.566, 179.905], ["M9", 208.566, 181.705], ["M9", 208.566, 183.505], ["M9", 208.566, 185.305], ["M9", 208.566, 187.105], ["M9", 208.566, 188.905], ["M9", 208.566, 224.505], ["M9", 208.566, 226.331], ["M9", 208.566, 228.156], ["M9", 208.566, 229.982], ["M9", 208.566, 231.808], ["M9", 208.566, 233.633], ["M9", 208.566, 235.459], ["M9", 245.638, 24.505], ["M9", 245.638, 26.105], ["M9", 245.638, 27.705], ["M9", 245.638, 29.305], ["M9", 245.638, 30.905], ["M9", 245.638, 32.505], ["M9", 245.638, 34.105], ["M9", 245.638, 35.705], ["M9", 245.638, 37.305], ["M9", 245.638, 38.905], ["M9", 245.638, 74.505], ["M9", 245.638, 76.105], ["M9", 245.638, 77.705], ["M9", 245.638, 79.305], ["M9", 245.638, 80.905], ["M9", 245.638, 82.505], ["M9", 245.638, 84.105], ["M9", 245.638, 85.705], ["M9", 245.638, 87.305], ["M9", 245.638, 88.905], ["M9", 245.638, 124.505], ["M9", 245.638, 126.305], ["M9", 245.638, 128.105], ["M9", 245.638, 129.905], ["M9", 245.638, 131.705], ["M9", 245.638, 133.505], ["M9", 245.638, 135.305], ["M9", 245.638, 137.105], ["M9", 245.638, 138.905], ["M9", 245.638, 174.505], ["M9", 245.638, 176.305], ["M9", 245.638, 178.105], ["M9", 245.638, 179.905], ["M9", 245.638, 181.705], ["M9", 245.638, 183.505], ["M9", 245.638, 185.305], ["M9", 245.638, 187.105], ["M9", 245.638, 188.905], ["M9", 245.638, 224.505], ["M9", 245.638, 226.331], ["M9", 245.638, 228.156], ["M9", 245.638, 229.982], ["M9", 245.638, 231.808], ["M9", 245.638, 233.633], ["M9", 245.638, 235.459], ["M9", 252.415, 24.505], ["M9", 252.415, 26.105], ["M9", 252.415, 27.705], ["M9", 252.415, 29.305], ["M9", 252.415, 30.905], ["M9", 252.415, 32.505], ["M9", 252.415, 34.105], ["M9", 252.415, 35.705], ["M9", 252.415, 37.305], ["M9", 252.415, 38.905], ["M9", 252.415, 74.505], ["M9", 252.415, 76.105], ["M9", 252.415, 77.705], ["M9", 252.415, 79.305], ["M9", 252.415, 80.905], ["M9", 252.415, 82.505], ["M9", 252.415, 84.105], ["M9", 252.415, 85.705], ["M9", 252.415, 87.305], ["M9", 252.415, 88.905], ["M9", 252.415, 124.505], ["M9", 252.415, 126.305], ["M9", 252.415, 128.105], ["M9", 252.415, 129.905], ["M9", 252.415, 131.705], ["M9", 252.415, 133.505], ["M9", 252.415, 135.305], ["M9", 252.415, 137.105], ["M9", 252.415, 138.905], ["M9", 252.415, 174.505], ["M9", 252.415, 176.305], ["M9", 252.415, 178.105], ["M9", 252.415, 179.905], ["M9", 252.415, 181.705], ["M9", 252.415, 183.505], ["M9", 252.415, 185.305], ["M9", 252.415, 187.105], ["M9", 252.415, 188.905], ["M9", 252.415, 224.505], ["M9", 252.415, 226.331], ["M9", 252.415, 228.156], ["M9", 252.415, 229.982], ["M9", 252.415, 231.808], ["M9", 252.415, 233.633], ["M9", 252.415, 235.459], ["M9", 259.192, 24.505], ["M9", 259.192, 26.105], ["M9", 259.192, 27.705], ["M9", 259.192, 29.305], ["M9", 259.192, 30.905], ["M9", 259.192, 32.505], ["M9", 259.192, 34.105], ["M9", 259.192, 35.705], ["M9", 259.192, 37.305], ["M9", 259.192, 38.905], ["M9", 259.192, 74.505], ["M9", 259.192, 76.105], ["M9", 259.192, 77.705], ["M9", 259.192, 79.305], ["M9", 259.192, 80.905], ["M9", 259.192, 82.505], ["M9", 259.192, 84.105], ["M9", 259.192, 85.705], ["M9", 259.192, 87.305], ["M9", 259.192, 88.905], ["M9", 259.192, 124.505], ["M9", 259.192, 126.305], ["M9", 259.192, 128.105], ["M9", 259.192, 129.905], ["M9", 259.192, 131.705], ["M9", 259.192, 133.505], ["M9", 259.192, 135.305], ["M9", 259.192, 137.105], ["M9", 259.192, 138.905], ["M9", 259.192, 174.505], ["M9", 259.192, 176.305], ["M9", 259.192, 178.105], ["M9", 259.192, 179.905], ["M9", 259.192, 181.705], ["M9", 259.192, 183.505], ["M9", 259.192, 185.305], ["M9", 259.192, 187.105], ["M9", 259.192, 188.905], ["M9", 259.192, 224.505], ["M9", 259.192, 226.331], ["M9", 259.192, 228.156], ["M9", 259.192, 229.982], ["M9", 259.192, 231.808], ["M9", 259.192, 233.633], ["M9", 259.192, 235.459], ["M9", 301.177, 24.505], ["M9", 301.177, 26.105], ["M9", 301.177, 27.705], ["M9", 301.177, 29.305], ["M9", 301.177, 30.905], ["M9", 301.177, 32.505], ["M9", 301.177, 34.105], ["M9", 301.177, 35.705], ["M9", 301.177, 37.305], ["M9", 301.177, 38.905], ["M9", 301.177, 74.505], ["M9", 301.177, 76.105], ["M9", 301.177, 77.705], ["M9", 301.177, 79.305], ["M9", 301.177, 80.905], ["M9", 301.177, 82.505], ["M9", 301.177, 84.105], ["M9", 301.177, 85.705], ["M9", 301.177, 87.305], ["M9", 301.177, 88.905], ["M9", 301.177, 124.505], ["M9", 301.177, 126.305], ["M9", 301.177, 128.105], ["M9", 301.177, 129.905], ["M9", 301.177, 131.705], ["M9", 301.177, 133.505], ["M9", 301.177, 135.305], ["M9", 301.177, 137.105], ["M9", 301.177, 138.905], ["M9", 301.177, 174.505], ["M9", 301.177, 176.305], ["M9", 301.177, 178.105], ["M9", 301.177, 179.905], ["M9", 301.177, 181.705], ["M9", 301.177, 183.505], ["M9", 301.177, 185.305], ["M9", 301.177, 187.105], ["M9", 301.177, 188.905], ["M9", 301.177, 224.505], ["M9", 301.177, 226.331], ["M9", 301.177, 228.156], ["M9", 301.177, 229.982], ["M9", 301.177, 231.808], ["M9", 301.177, 233.633], ["M9", 301.177, 235.459], ["M9", 307.954, 24.505], ["M9", 307.954, 26.105], ["M9", 307.954, 27.705], ["M9", 307.954, 29.305], ["M9", 307.954, 30.905], ["M9", 307.954, 32.505], ["M9", 307.954, 34.105], ["M9", 307.954, 35.705], ["M9", 307.954, 37.305], ["M9", 307.954, 38.905], ["M9", 307.954, 74.505], ["M9", 307.954, 76.105], ["M9", 307.954, 77.705], ["M9", 307.954, 79.305], ["M9", 307.954, 80.905], ["M9", 307.954, 82.505], ["M9", 307.954, 84.105], ["M9", 307.954, 85.705], ["M9", 307.954, 87.305], ["M9", 307.954, 88.905], ["M9", 307.954, 124.505], ["M9", 307.954, 126.305], ["M9", 307.954, 128.105], ["M9", 307.954, 129.905], ["M9", 307.954, 131.705], ["M9", 307.954, 133.505], ["M9", 307.954, 135.305], ["M9", 307.954, 137.105], ["M9", 307.954, 138.905], ["M9", 307.954, 174.505], ["M9", 307.954, 176.305], ["M9", 307.954, 178.105], ["M9", 307.954, 179.905], ["M9", 307.954, 181.705], ["M9", 307.954, 183.505], ["M9", 307.954, 185.305], ["M9", 307.954, 187.105], ["M9", 307.954, 188.905], ["M9", 307.954, 224.505], ["M9", 307.954, 226.331], ["M9", 307.954, 228.156], ["M9", 307.954, 229.982], ["M9", 307.954, 231.808], ["M9", 307.954, 233.633], ["M9", 307.954, 235.459], ["M9", 348.258, 24.505], ["M9", 348.258, 26.105], ["M9", 348.258, 27.705], ["M9", 348.258, 29.305], ["M9", 348.258, 30.905], ["M9", 348.258, 32.505], ["M9", 348.258, 34.105], ["M9", 348.258, 35.705], ["M9", 348.258, 37.305], ["M9", 348.258, 38.905], ["M9", 348.258, 74.505], ["M9", 348.258, 76.105], ["M9", 348.258, 77.705], ["M9", 348.258, 79.305], ["M9", 348.258, 80.905], ["M9", 348.258, 82.505], ["M9", 348.258, 84.105], ["M9", 348.258, 85.705], ["M9", 348.258, 87.305], ["M9", 348.258, 88.905], ["M9", 348.258, 124.505], ["M9", 348.258, 126.305], ["M9", 348.258, 128.105], ["M9", 348.258, 129.905], ["M9", 348.258, 131.705], ["M9", 348.258, 133.505], ["M9", 348.258, 135.305], ["M9", 348.258, 137.105], ["M9", 348.258, 138.905], ["M9", 348.258, 174.505], ["M9", 348.258, 176.305], ["M9", 348.258, 178.105], ["M9", 348.258, 179.905], ["M9", 348.258, 181.705], ["M9", 348.258, 183.505], ["M9", 348.258, 185.305], ["M9", 348.258, 187.105], ["M9", 348.258, 188.905], ["M9", 348.258, 224.505], ["M9", 348.258, 226.331], ["M9", 348.258, 228.156], ["M9", 348.258, 229.982], ["M9", 348.258, 231.808], ["M9", 348.258, 233.633], ["M9", 348.258, 235.459]]
