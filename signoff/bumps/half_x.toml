# Feed points with both bump grids 25 um east and 0 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 14.960, 2.951], ["M9", 14.960, 4.777], ["M9", 14.960, 6.602], ["M9", 14.960, 8.428], ["M9", 14.960, 10.254], ["M9", 14.960, 12.079], ["M9", 14.960, 13.905], ["M9", 14.960, 49.505], ["M9", 14.960, 51.105], ["M9", 14.960, 52.705], ["M9", 14.960, 54.305], ["M9", 14.960, 55.905], ["M9", 14.960, 57.505], ["M9", 14.960, 59.105], ["M9", 14.960, 60.705], ["M9", 14.960, 62.305], ["M9", 14.960, 63.905], ["M9", 14.960, 99.505], ["M9", 14.960, 101.105], ["M9", 14.960, 102.705], ["M9", 14.960, 104.305], ["M9", 14.960, 105.905], ["M9", 14.960, 107.505], ["M9", 14.960, 109.105], ["M9", 14.960, 110.705], ["M9", 14.960, 112.305], ["M9", 14.960, 113.905], ["M9", 14.960, 149.505], ["M9", 14.960, 151.305], ["M9", 14.960, 153.105], ["M9", 14.960, 154.905], ["M9", 14.960, 156.705], ["M9", 14.960, 158.505], ["M9", 14.960, 160.305], ["M9", 14.960, 162.105], ["M9", 14.960, 163.905], ["M9", 14.960, 199.505], ["M9", 14.960, 201.305], ["M9", 14.960, 203.105], ["M9", 14.960, 204.905], ["M9", 14.960, 206.705], ["M9", 14.960, 208.505], ["M9", 14.960, 210.305], ["M9", 14.960, 212.105], ["M9", 14.960, 213.905], ["M9", 58.455, 2.951], ["M9", 58.455, 4.777], ["M9", 58.455, 6.602], ["M9", 58.455, 8.428], ["M9", 58.455, 10.254], ["M9", 58.455, 12.079], ["M9", 58.455, 13.905], ["M9", 58.455, 49.505], ["M9", 58.455, 51.105], ["M9", 58.455, 52.705], ["M9", 58.455, 54.305], ["M9", 58.455, 55.905], ["M9", 58.455, 57.505], ["M9", 58.455, 59.105], ["M9", 58.455, 60.705], ["M9", 58.455, 62.305], ["M9", 58.455, 63.905], ["M9", 58.455, 99.505], ["M9", 58.455, 101.105], ["M9", 58.455, 102.705], ["M9", 58.455, 104.305], ["M9", 58.455, 105.905], ["M9", 58.455, 107.505], ["M9", 58.455, 109.105], ["M9", 58.455, 110.705], ["M9", 58.455, 112.305], ["M9", 58.455, 113.905], ["M9", 58.455, 149.505], ["M9", 58.455, 151.305], ["M9", 58.455, 153.105], ["M9", 58.455, 154.905], ["M9", 58.455, 156.705], ["M9", 58.455, 158.505], ["M9", 58.455, 160.305], ["M9", 58.455, 162.105], ["M9", 58.455, 163.905], ["M9", 58.455, 199.505], ["M9", 58.455, 201.305], ["M9", 58.455, 203.105], ["M9", 58.455, 204.905], ["M9", 58.455, 206.705], ["M9", 58.455, 208.505], ["M9", 58.455, 210.305], ["M9", 58.455, 212.105], ["M9", 58.455, 213.905], ["M9", 65.232, 2.951], ["M9", 65.232, 4.777], ["M9", 65.232, 6.602], ["M9", 65.232, 8.428], ["M9", 65.232, 10.254], ["M9", 65.232, 12.079], ["M9", 65.232, 13.905], ["M9", 65.232, 49.505], ["M9", 65.232, 51.105], ["M9", 65.232, 52.705], ["M9", 65.232, 54.305], ["M9", 65.232, 55.905], ["M9", 65.232, 57.505], ["M9", 65.232, 59.105], ["M9", 65.232, 60.705], ["M9", 65.232, 62.305], ["M9", 65.232, 63.905], ["M9", 65.232, 99.505], ["M9", 65.232, 101.105], ["M9", 65.232, 102.705], ["M9", 65.232, 104.305], ["M9", 65.232, 105.905], ["M9", 65.232, 107.505], ["M9", 65.232, 109.105], ["M9", 65.232, 110.705], ["M9", 65.232, 112.305], ["M9", 65.232, 113.905], ["M9", 65.232, 149.505], ["M9", 65.232, 151.305], ["M9", 65.232, 153.105], ["M9", 65.232, 154.905], ["M9", 65.232, 156.705], ["M9", 65.232, 158.505], ["M9", 65.232, 160.305], ["M9", 65.232, 162.105], ["M9", 65.232, 163.905], ["M9", 65.232, 199.505], ["M9", 65.232, 201.305], ["M9", 65.232, 203.105], ["M9", 65.232, 204.905], ["M9", 65.232, 206.705], ["M9", 65.232, 208.505], ["M9", 65.232, 210.305], ["M9", 65.232, 212.105], ["M9", 65.232, 213.905], ["M9", 72.090, 2.951], ["M9", 72.090, 4.777], ["M9", 72.090, 6.602], ["M9", 72.090, 8.428], ["M9", 72.090, 10.254], ["M9", 72.090, 12.079], ["M9", 72.090, 13.905], ["M9", 72.090, 49.505], ["M9", 72.090, 51.105], ["M9", 72.090, 52.705], ["M9", 72.090, 54.305], ["M9", 72.090, 55.905], ["M9", 72.090, 57.505], ["M9", 72.090, 59.105], ["M9", 72.090, 60.705], ["M9", 72.090, 62.305], ["M9", 72.090, 63.905], ["M9", 72.090, 99.505], ["M9", 72.090, 101.105], ["M9", 72.090, 102.705], ["M9", 72.090, 104.305], ["M9", 72.090, 105.905], ["M9", 72.090, 107.505], ["M9", 72.090, 109.105], ["M9", 72.090, 110.705], ["M9", 72.090, 112.305], ["M9", 72.090, 113.905], ["M9", 72.090, 149.505], ["M9", 72.090, 151.305], ["M9", 72.090, 153.105], ["M9", 72.090, 154.905], ["M9", 72.090, 156.705], ["M9", 72.090, 158.505], ["M9", 72.090, 160.305], ["M9", 72.090, 162.105], ["M9", 72.090, 163.905], ["M9", 72.090, 199.505], ["M9", 72.090, 201.305], ["M9", 72.090, 203.105], ["M9", 72.090, 204.905], ["M9", 72.090, 206.705], ["M9", 72.090, 208.505], ["M9", 72.090, 210.305], ["M9", 72.090, 212.105], ["M9", 72.090, 213.905], ["M9", 107.217, 2.951], ["M9", 107.217, 4.777], ["M9", 107.217, 6.602], ["M9", 107.217, 8.428], ["M9", 107.217, 10.254], ["M9", 107.217, 12.079], ["M9", 107.217, 13.905], ["M9", 107.217, 49.505], ["M9", 107.217, 51.105], ["M9", 107.217, 52.705], ["M9", 107.217, 54.305], ["M9", 107.217, 55.905], ["M9", 107.217, 57.505], ["M9", 107.217, 59.105], ["M9", 107.217, 60.705], ["M9", 107.217, 62.305], ["M9", 107.217, 63.905], ["M9", 107.217, 99.505], ["M9", 107.217, 101.105], ["M9", 107.217, 102.705], ["M9", 107.217, 104.305], ["M9", 107.217, 105.905], ["M9", 107.217, 107.505], ["M9", 107.217, 109.105], ["M9", 107.217, 110.705], ["M9", 107.217, 112.305], ["M9", 107.217, 113.905], ["M9", 107.217, 149.505], ["M9", 107.217, 151.305], ["M9", 107.217, 153.105], ["M9", 107.217, 154.905], ["M9", 107.217, 156.705], ["M9", 107.217, 158.505], ["M9", 107.217, 160.305], ["M9", 107.217, 162.105], ["M9", 107.217, 163.905], ["M9", 107.217, 199.505], ["M9", 107.217, 201.305], ["M9", 107.217, 203.105], ["M9", 107.217, 204.905], ["M9", 107.217, 206.705], ["M9", 107.217, 208.505], ["M9", 107.217, 210.305], ["M9", 107.217, 212.105], ["M9", 107.217, 213.905], ["M9", 113.994, 2.951], ["M9", 113.994, 4.777], ["M9", 113.994, 6.602], ["M9", 113.994, 8.428], ["M9", 113.994, 10.254], ["M9", 113.994, 12.079], ["M9", 113.994, 13.905], ["M9", 113.994, 49.505], ["M9", 113.994, 51.105], ["M9", 113.994, 52.705], ["M9", 113.994, 54.305], ["M9", 113.994, 55.905], ["M9", 113.994, 57.505], ["M9", 113.994, 59.105], ["M9", 113.994, 60.705], ["M9", 113.994, 62.305], ["M9", 113.994, 63.905], ["M9", 113.994, 99.505], ["M9", 113.994, 101.105], ["M9", 113.994, 102.705], ["M9", 113.994, 104.305], ["M9", 113.994, 105.905], ["M9", 113.994, 107.505], ["M9", 113.994, 109.105], ["M9", 113.994, 110.705], ["M9", 113.994, 112.305], ["M9", 113.994, 113.905], ["M9", 113.994, 149.505], ["M9", 113.994, 151.305], ["M9", 113.994, 153.105], ["M9", 113.994, 154.905], ["M9", 113.994, 156.705], ["M9", 113.994, 158.505], ["M9", 113.994, 160.305], ["M9", 113.994, 162.105], ["M9", 113.994, 163.905], ["M9", 113.994, 199.505], ["M9", 113.994, 201.305], ["M9", 113.994, 203.105], ["M9", 113.994, 204.905], ["M9", 113.994, 206.705], ["M9", 113.994, 208.505], ["M9", 113.994, 210.305], ["M9", 113.994, 212.105], ["M9", 113.994, 213.905], ["M9", 122.718, 2.951], ["M9", 122.718, 4.777], ["M9", 122.718, 6.602], ["M9", 122.718, 8.428], ["M9", 122.718, 10.254], ["M9", 122.718, 12.079], ["M9", 122.718, 13.905], ["M9", 122.718, 49.505], ["M9", 122.718, 51.105], ["M9", 122.718, 52.705], ["M9", 122.718, 54.305], ["M9", 122.718, 55.905], ["M9", 122.718, 57.505], ["M9", 122.718, 59.105], ["M9", 122.718, 60.705], ["M9", 122.718, 62.305], ["M9", 122.718, 63.905], ["M9", 122.718, 99.505], ["M9", 122.718, 101.105], ["M9", 122.718, 102.705], ["M9", 122.718, 104.305], ["M9", 122.718, 105.905], ["M9", 122.718, 107.505], ["M9", 122.718, 109.105], ["M9", 122.718, 110.705], ["M9", 122.718, 112.305], ["M9", 122.718, 113.905], ["M9", 122.718, 149.505], ["M9", 122.718, 151.305], ["M9", 122.718, 153.105], ["M9", 122.718, 154.905], ["M9", 122.718, 156.705], ["M9", 122.718, 158.505], ["M9", 122.718, 160.305], ["M9", 122.718, 162.105], ["M9", 122.718, 163.905], ["M9", 122.718, 199.505], ["M9", 122.718, 201.305], ["M9", 122.718, 203.105], ["M9", 122.718, 204.905], ["M9", 122.718, 206.705], ["M9", 122.718, 208.505], ["M9", 122.718, 210.305], ["M9", 122.718, 212.105], ["M9", 122.718, 213.905], ["M9", 161.450, 2.951], ["M9", 161.450, 4.777], ["M9", 161.450, 6.602], ["M9", 161.450, 8.428], ["M9", 161.450, 10.254], ["M9", 161.450, 12.079], ["M9", 161.450, 13.905], ["M9", 161.450, 49.505], ["M9", 161.450, 51.105], ["M9", 161.450, 52.705], ["M9", 161.450, 54.305], ["M9", 161.450, 55.905], ["M9", 161.450, 57.505], ["M9", 161.450, 59.105], ["M9", 161.450, 60.705], ["M9", 161.450, 62.305], ["M9", 161.450, 63.905], ["M9", 161.450, 99.505], ["M9", 161.450, 101.105], ["M9", 161.450, 102.705], ["M9", 161.450, 104.305], ["M9", 161.450, 105.905], ["M9", 161.450, 107.505], ["M9", 161.450, 109.105], ["M9", 161.450, 110.705], ["M9", 161.450, 112.305], ["M9", 161.450, 113.905], ["M9", 161.450, 149.505], ["M9", 161.450, 151.305], ["M9", 161.450, 153.105], ["M9", 161.450, 154.905], ["M9", 161.450, 156.705], ["M9", 161.450, 158.505], ["M9", 161.450, 160.305], ["M9", 161.450, 162.105], ["M9", 161.450, 163.905], ["M9", 161.450, 199.505], ["M9", 161.450, 201.305], ["M9", 161.450, 203.105], ["M9", 161.450, 204.905], ["M9", 161.450, 206.705], ["M9", 161.450, 208.505], ["M9", 161.450, 210.305], ["M9", 161.450, 212.105], ["M9", 161.450, 213.905], ["M9", 166.996, 99.105], ["M9", 166.996, 99.949], ["M9", 166.996, 100.794], ["M9", 166.996, 101.638], ["M9", 166.996, 102.483], ["M9", 166.996, 103.327], ["M9", 166.996, 104.172], ["M9", 166.996, 105.016], ["M9", 166.996, 105.861], ["M9", 166.996, 106.705], ["M9", 166.996, 107.549], ["M9", 166.996, 108.394], ["M9", 166.996, 109.238], ["M9", 166.996, 110.083], ["M9", 166.996, 110.927], ["M9", 166.996, 111.772], ["M9", 166.996, 112.616], ["M9", 166.996, 113.461], ["M9", 166.996, 114.305], ["M9", 214.488, 2.951], ["M9", 214.488, 4.777], ["M9", 214.488, 6.602], ["M9", 214.488, 8.428], ["M9", 214.488, 10.254], ["M9", 214.488, 12.079], ["M9", 214.488, 13.905], ["M9", 214.488, 49.505], ["M9", 214.488, 51.105], ["M9", 214.488, 52.705], ["M9", 214.488, 54.305], ["M9", 214.488, 55.905], ["M9", 214.488, 57.505], ["M9", 214.488, 59.105], ["M9", 214.488, 60.705], ["M9", 214.488, 62.305], ["M9", 214.488, 63.905], ["M9", 214.488, 99.505], ["M9", 214.488, 101.105], ["M9", 214.488, 102.705], ["M9", 214.488, 104.305], ["M9", 214.488, 105.905], ["M9", 214.488, 107.505], ["M9", 214.488, 109.105], ["M9", 214.488, 110.705], ["M9", 214.488, 112.305], ["M9", 214.488, 113.905], ["M9", 214.488, 149.505], ["M9", 214.488, 151.305], ["M9", 214.488, 153.105], ["M9", 214.488, 154.905], ["M9", 214.488, 156.705], ["M9", 214.488, 158.505], ["M9", 214.488, 160.305], ["M9", 214.488, 162.105], ["M9", 214.488, 163.905], ["M9", 214.488, 199.505], ["M9", 214.488, 201.305], ["M9", 214.488, 203.105], ["M9", 214.488, 204.905], ["M9", 214.488, 206.705], ["M9", 214.488, 208.505], ["M9", 214.488, 210.305], ["M9", 214.488, 212.105], ["M9", 214.488, 213.905], ["M9", 221.265, 2.951], ["M9", 221.265, 4.777], ["M9", 221.265, 6.602], ["M9", 221.265, 8.428], ["M9", 221.265, 10.254], ["M9", 221.265, 12.079], ["M9", 221.265, 13.905], ["M9", 221.265, 49.505], ["M9", 221.265, 51.105], ["M9", 221.265, 52.705], ["M9", 221.265, 54.305], ["M9", 221.265, 55.905], ["M9", 221.265, 57.505], ["M9", 221.265, 59.105], ["M9", 221.265, 60.705], ["M9", 221.265, 62.305], ["M9", 221.265, 63.905], ["M9", 221.265, 99.505], ["M9", 221.265, 101.105], ["M9", 221.265, 102.705], ["M9", 221.265, 104.305], ["M9", 221.265, 105.905], ["M9", 221.265, 107.505], ["M9", 221.265, 109.105], ["M9", 221.265, 110.705], ["M9", 221.265, 112.305], ["M9", 221.265, 113.905], ["M9", 221.265, 149.505], ["M9", 221.265, 151.305], ["M9", 221.265, 153.105], ["M9", 221.265, 154.905], ["M9", 221.265, 156.705], ["M9", 221.265, 158.505], ["M9", 221.265, 160.305], ["M9", 221.265, 162.105], ["M9", 221.265, 163.905], ["M9", 221.265, 199.505], ["M9", 221.265, 201.305], ["M9", 221.265, 203.105], ["M9", 221.265, 204.905], ["M9", 221.265, 206.705], ["M9", 221.265, 208.505], ["M9", 221.265, 210.305], ["M9", 221.265, 212.105], ["M9", 221.265, 213.905], ["M9", 263.250, 2.951], ["M9", 263.250, 4.777], ["M9", 263.250, 6.602], ["M9", 263.250, 8.428], ["M9", 263.250, 10.254], ["M9", 263.250, 12.079], ["M9", 263.250, 13.905], ["M9", 263.250, 49.505], ["M9", 263.250, 51.105], ["M9", 263.250, 52.705], ["M9", 263.250, 54.305], ["M9", 263.250, 55.905], ["M9", 263.250, 57.505], ["M9", 263.250, 59.105], ["M9", 263.250, 60.705], ["M9", 263.250, 62.305], ["M9", 263.250, 63.905], ["M9", 263.250, 99.505], ["M9", 263.250, 101.105], ["M9", 263.250, 102.705], ["M9", 263.250, 104.305], ["M9", 263.250, 105.905], ["M9", 263.250, 107.505], ["M9", 263.250, 109.105], ["M9", 263.250, 110.705], ["M9", 263.250, 112.305], ["M9", 263.250, 113.905], ["M9", 263.250, 149.505], ["M9", 263.250, 151.305], ["M9", 263.250, 153.105], ["M9", 263.250, 154.905], ["M9", 263.250, 156.705], ["M9", 263.250, 158.505], ["M9", 263.250, 160.305], ["M9", 263.250, 162.105], ["M9", 263.250, 163.905], ["M9", 263.250, 199.505], ["M9", 263.250, 201.305], ["M9", 263.250, 203.105], ["M9", 263.250, 204.905], ["M9", 263.250, 206.705], ["M9", 263.250, 208.505], ["M9", 263.250, 210.305], ["M9", 263.250, 212.105], ["M9", 263.250, 213.905], ["M9", 270.027, 2.951], ["M9", 270.027, 4.777], ["M9", 270.027, 6.602], ["M9", 270.027, 8.428], ["M9", 270.027, 10.254], ["M9", 270.027, 12.079], ["M9", 270.027, 13.905], ["M9", 270.027, 49.505], ["M9", 270.027, 51.105], ["M9", 270.027, 52.705], ["M9", 270.027, 54.305], ["M9", 270.027, 55.905], ["M9", 270.027, 57.505], ["M9", 270.027, 59.105], ["M9", 270.027, 60.705], ["M9", 270.027, 62.305], ["M9", 270.027, 63.905], ["M9", 270.027, 99.505], ["M9", 270.027, 101.105], ["M9", 270.027, 102.705], ["M9", 270.027, 104.305], ["M9", 270.027, 105.905], ["M9", 270.027, 107.505], ["M9", 270.027, 109.105], ["M9", 270.027, 110.705], ["M9", 270.027, 112.305], ["M9", 270.027, 113.905], ["M9", 270.027, 149.505], ["M9", 270.027, 151.305], ["M9", 270.027, 153.105], ["M9", 270.027, 154.905], ["M9", 270.027, 156.705], ["M9", 270.027, 158.505], ["M9", 270.027, 160.305], ["M9", 270.027, 162.105], ["M9", 270.027, 163.905], ["M9", 270.027, 199.505], ["M9", 270.027, 201.305], ["M9", 270.027, 203.105], ["M9", 270.027, 204.905], ["M9", 270.027, 206.705], ["M9", 270.027, 208.505], ["M9", 270.027, 210.305], ["M9", 270.027, 212.105], ["M9", 270.027, 213.905], ["M9", 312.012, 2.951], ["M9", 312.012, 4.777], ["M9", 312.012, 6.602], ["M9", 312.012, 8.428], ["M9", 312.012, 10.254], ["M9", 312.012, 12.079], ["M9", 312.012, 13.905], ["M9", 312.012, 49.505], ["M9", 312.012, 51.105], ["M9", 312.012, 52.705], ["M9", 312.012, 54.305], ["M9", 312.012, 55.905], ["M9", 312.012, 57.505], ["M9", 312.012, 59.105], ["M9", 312.012, 60.705], ["M9", 312.012, 62.305], ["M9", 312.012, 63.905], ["M9", 312.012, 99.505], ["M9", 312.012, 101.105], ["M9", 312.012, 102.705], ["M9", 312.012, 104.305], ["M9", 312.012, 105.905], ["M9", 312.012, 107.505], ["M9", 312.012, 109.105], ["M9", 312.012, 110.705], ["M9", 312.012, 112.305], ["M9", 312.012, 113.905], ["M9", 312.012, 149.505], ["M9", 312.012, 151.305], ["M9", 312.012, 153.105], ["M9", 312.012, 154.905], ["M9", 312.012, 156.705], ["M9", 312.012, 158.505], ["M9", 312.012, 160.305], ["M9", 312.012, 162.105], ["M9", 312.012, 163.905], ["M9", 312.012, 199.505], ["M9", 312.012, 201.305], ["M9", 312.012, 203.105], ["M9", 312.012, 204.905], ["M9", 312.012, 206.705], ["M9", 312.012, 208.505], ["M9", 312.012, 210.305], ["M9", 312.012, 212.105], ["M9", 312.012, 213.905], ["M9", 318.789, 2.951], ["M9", 318.789, 4.777], ["M9", 318.789, 6.602], ["M9", 318.789, 8.428], ["M9", 318.789, 10.254], ["M9", 318.789, 12.079], ["M9", 318.789, 13.905], ["M9", 318.789, 49.505], ["M9", 318.789, 51.105], ["M9", 318.789, 52.705], ["M9", 318.789, 54.305], ["M9", 318.789, 55.905], ["M9", 318.789, 57.505], ["M9", 318.789, 59.105], ["M9", 318.789, 60.705], ["M9", 318.789, 62.305], ["M9", 318.789, 63.905], ["M9", 318.789, 99.505], ["M9", 318.789, 101.105], ["M9", 318.789, 102.705], ["M9", 318.789, 104.305], ["M9", 318.789, 105.905], ["M9", 318.789, 107.505], ["M9", 318.789, 109.105], ["M9", 318.789, 110.705], ["M9", 318.789, 112.305], ["M9", 318.789, 113.905], ["M9", 318.789, 149.505], ["M9", 318.789, 151.305], ["M9", 318.789, 153.105], ["M9", 318.789, 154.905], ["M9", 318.789, 156.705], ["M9", 318.789, 158.505], ["M9", 318.789, 160.305], ["M9", 318.789, 162.105], ["M9", 318.789, 163.905], ["M9", 318.789, 199.505], ["M9", 318.789, 201.305], ["M9", 318.789, 203.105], ["M9", 318.789, 204.905], ["M9", 318.789, 206.705], ["M9", 318.789, 208.505], ["M9", 318.789, 210.305], ["M9", 318.789, 212.105], ["M9", 318.789, 213.905]]
sources.VSS = [["M9", 32.925, 24.505], ["M9", 32.925, 26.105], ["M9", 32.925, 27.705], ["M9", 32.925, 29.305], ["M9", 32.925, 30.905], ["M9", 32.925, 32.505], ["M9", 32.925, 34.105], ["M9", 32.925, 35.705], ["M9", 32.925, 37.305], ["M9", 32.925, 38.905], ["M9", 32.925, 74.505], ["M9", 32.925, 76.105], ["M9", 32.925, 77.705], ["M9", 32.925, 79.305], ["M9", 32.925, 80.905], ["M9", 32.925, 82.505], ["M9", 32.925, 84.105], ["M9", 32.925, 85.705], ["M9", 32.925, 87.305], ["M9", 32.925, 88.905], ["M9", 32.925, 124.505], ["M9", 32.925, 126.305], ["M9", 32.925, 128.105], ["M9", 32.925, 129.905], ["M9", 32.925, 131.705], ["M9", 32.925, 133.505], ["M9", 32.925, 135.305], ["M9", 32.925, 137.105], ["M9", 32.925, 138.905], ["M9", 32.925, 174.505], ["M9", 32.925, 176.305], ["M9", 32.925, 178.105], ["M9", 32.925, 179.905], ["M9", 32.925, 181.705], ["M9", 32.925, 183.505], ["M9", 32.925, 185.305], ["M9", 32.925, 187.105], ["M9", 32.925, 188.905], ["M9", 32.925, 224.505], ["M9", 32.925, 226.331], ["M9", 32.925, 228.156], ["M9", 32.925, 229.982], ["M9", 32.925, 231.808], ["M9", 32.925, 233.633], ["M9", 32.925, 235.459], ["M9", 39.702, 24.505], ["M9", 39.702, 26.105], ["M9", 39.702, 27.705], ["M9", 39.702, 29.305], ["M9", 39.702, 30.905], ["M9", 39.702, 32.505], ["M9", 39.702, 34.105], ["M9", 39.702, 35.705], ["M9", 39.702, 37.305], ["M9", 39.702, 38.905], ["M9", 39.702, 74.505], ["M9", 39.702, 76.105], ["M9", 39.702, 77.705], ["M9", 39.702, 79.305], ["M9", 39.702, 80.905], ["M9", 39.702, 82.505], ["M9", 39.702, 84.105], ["M9", 39.702, 85.705], ["M9", 39.702, 87.305], ["M9", 39.702, 88.905], ["M9", 39.702, 124.505], ["M9", 39.702, 126.305], ["M9", 39.702, 128.105], ["M9", 39.702, 129.905], ["M9", 39.702, 131.705], ["M9", 39.702, 133.505], ["M9", 39.702, 135.305], ["M9", 39.702, 137.105], ["M9", 39.702, 138.905], ["M9", 39.702, 174.505], ["M9", 39.702, 176.305], ["M9", 39.702, 178.105], ["M9", 39.702, 179.905], ["M9", 39.702, 181.705], ["M9", 39.702, 183.505], ["M9", 39.702, 185.305], ["M9", 39.702, 187.105], ["M9", 39.702, 188.905], ["M9", 39.702, 224.505], ["M9", 39.702, 226.331], ["M9", 39.702, 228.156], ["M9", 39.702, 229.982], ["M9", 39.702, 231.808], ["M9", 39.702, 233.633], ["M9", 39.702, 235.459], ["M9", 47.090, 24.505], ["M9", 47.090, 26.105], ["M9", 47.090, 27.705], ["M9", 47.090, 29.305], ["M9", 47.090, 30.905], ["M9", 47.090, 32.505], ["M9", 47.090, 34.105], ["M9", 47.090, 35.705], ["M9", 47.090, 37.305], ["M9", 47.090, 38.905], ["M9", 47.090, 74.505], ["M9", 47.090, 76.105], ["M9", 47.090, 77.705], ["M9", 47.090, 79.305], ["M9", 47.090, 80.905], ["M9", 47.090, 82.505], ["M9", 47.090, 84.105], ["M9", 47.090, 85.705], ["M9", 47.090, 87.305], ["M9", 47.090, 88.905], ["M9", 47.090, 124.505], ["M9", 47.090, 126.305], ["M9", 47.090, 128.105], ["M9", 47.090, 129.905], ["M9", 47.090, 131.705], ["M9", 47.090, 133.505], ["M9", 47.090, 135.305], ["M9", 47.090, 137.105], ["M9", 47.090, 138.905], ["M9", 47.090, 174.505], ["M9", 47.090, 176.305], ["M9", 47.090, 178.105], ["M9", 47.090, 179.905], ["M9", 47.090, 181.705], ["M9", 47.090, 183.505], ["M9", 47.090, 185.305], ["M9", 47.090, 187.105], ["M9", 47.090, 188.905], ["M9", 47.090, 224.505], ["M9", 47.090, 226.331], ["M9", 47.090, 228.156], ["M9", 47.090, 229.982], ["M9", 47.090, 231.808], ["M9", 47.090, 233.633], ["M9", 47.090, 235.459], ["M9", 88.444, 24.505], ["M9", 88.444, 26.105], ["M9", 88.444, 27.705], ["M9", 88.444, 29.305], ["M9", 88.444, 30.905], ["M9", 88.444, 32.505], ["M9", 88.444, 34.105], ["M9", 88.444, 35.705], ["M9", 88.444, 37.305], ["M9", 88.444, 38.905], ["M9", 88.444, 74.505], ["M9", 88.444, 76.105], ["M9", 88.444, 77.705], ["M9", 88.444, 79.305], ["M9", 88.444, 80.905], ["M9", 88.444, 82.505], ["M9", 88.444, 84.105], ["M9", 88.444, 85.705], ["M9", 88.444, 87.305], ["M9", 88.444, 88.905], ["M9", 88.444, 124.505], ["M9", 88.444, 126.305], ["M9", 88.444, 128.105], ["M9", 88.444, 129.905], ["M9", 88.444, 131.705], ["M9", 88.444, 133.505], ["M9", 88.444, 135.305], ["M9", 88.444, 137.105], ["M9", 88.444, 138.905], ["M9", 88.444, 174.505], ["M9", 88.444, 176.305], ["M9", 88.444, 178.105], ["M9", 88.444, 179.905], ["M9", 88.444, 181.705], ["M9", 88.444, 183.505], ["M9", 88.444, 185.305], ["M9", 88.444, 187.105], ["M9", 88.444, 188.905], ["M9", 88.444, 224.505], ["M9", 88.444, 226.331], ["M9", 88.444, 228.156], ["M9", 88.444, 229.982], ["M9", 88.444, 231.808], ["M9", 88.444, 233.633], ["M9", 88.444, 235.459], ["M9", 95.842, 24.505], ["M9", 95.842, 26.105], ["M9", 95.842, 27.705], ["M9", 95.842, 29.305], ["M9", 95.842, 30.905], ["M9", 95.842, 32.505], ["M9", 95.842, 34.105], ["M9", 95.842, 35.705], ["M9", 95.842, 37.305], ["M9", 95.842, 38.905], ["M9", 95.842, 74.505], ["M9", 95.842, 76.105], ["M9", 95.842, 77.705], ["M9", 95.842, 79.305], ["M9", 95.842, 80.905], ["M9", 95.842, 82.505], ["M9", 95.842, 84.105], ["M9", 95.842, 85.705], ["M9", 95.842, 87.305], ["M9", 95.842, 88.905], ["M9", 95.842, 124.505], ["M9", 95.842, 126.305], ["M9", 95.842, 128.105], ["M9", 95.842, 129.905], ["M9", 95.842, 131.705], ["M9", 95.842, 133.505], ["M9", 95.842, 135.305], ["M9", 95.842, 137.105], ["M9", 95.842, 138.905], ["M9", 95.842, 174.505], ["M9", 95.842, 176.305], ["M9", 95.842, 178.105], ["M9", 95.842, 179.905], ["M9", 95.842, 181.705], ["M9", 95.842, 183.505], ["M9", 95.842, 185.305], ["M9", 95.842, 187.105], ["M9", 95.842, 188.905], ["M9", 95.842, 224.505], ["M9", 95.842, 226.331], ["M9", 95.842, 228.156], ["M9", 95.842, 229.982], ["M9", 95.842, 231.808], ["M9", 95.842, 233.633], ["M9", 95.842, 235.459], ["M9", 136.190, 24.505], ["M9", 136.190, 26.105], ["M9", 136.190, 27.705], ["M9", 136.190, 29.305], ["M9", 136.190, 30.905], ["M9", 136.190, 32.505], ["M9", 136.190, 34.105], ["M9", 136.190, 35.705], ["M9", 136.190, 37.305], ["M9", 136.190, 38.905], ["M9", 136.190, 74.505], ["M9", 136.190, 76.105], ["M9", 136.190, 77.705], ["M9", 136.190, 79.305], ["M9", 136.190, 80.905], ["M9", 136.190, 82.505], ["M9", 136.190, 84.105], ["M9", 136.190, 85.705], ["M9", 136.190, 87.305], ["M9", 136.190, 88.905], ["M9", 136.190, 124.505], ["M9", 136.190, 126.305], ["M9", 136.190, 128.105], ["M9", 136.190, 129.905], ["M9", 136.190, 131.705], ["M9", 136.190, 133.505], ["M9", 136.190, 135.305], ["M9", 136.190, 137.105], ["M9", 136.190, 138.905], ["M9", 136.190, 174.505], ["M9", 136.190, 176.305], ["M9", 136.190, 178.105], ["M9", 136.190, 179.905], ["M9", 136.190, 181.705], ["M9", 136.190, 183.505], ["M9", 136.190, 185.305], ["M9", 136.190, 187.105], ["M9", 136.190, 188.905], ["M9", 136.190, 224.505], ["M9", 136.190, 226.331], ["M9", 136.190, 228.156], ["M9", 136.190, 229.982], ["M9", 136.190, 231.808], ["M9", 136.190, 233.633], ["M9", 136.190, 235.459], ["M9", 146.862, 24.505], ["M9", 146.862, 26.105], ["M9", 146.862, 27.705], ["M9", 146.862, 29.305], ["M9", 146.862, 30.905], ["M9", 146.862, 32.505], ["M9", 146.862, 34.105], ["M9", 146.862, 35.705], ["M9", 146.862, 37.305], ["M9", 146.862, 38.905], ["M9", 146.862, 74.505], ["M9", 146.862, 76.105], ["M9", 146.862, 77.705], ["M9", 146.862, 79.305], ["M9", 146.862, 80.905], ["M9", 146.862, 82.505], ["M9", 146.862, 84.105], ["M9", 146.862, 85.705], ["M9", 146.862, 87.305], ["M9", 146.862, 88.905], ["M9", 146.862, 124.505], ["M9", 146.862, 126.305], ["M9", 146.862, 128.105], ["M9", 146.862, 129.905], ["M9", 146.862, 131.705], ["M9", 146.862, 133.505], ["M9", 146.862, 135.305], ["M9", 146.862, 137.105], ["M9", 146.862, 138.905], ["M9", 146.862, 174.505], ["M9", 146.862, 176.305], ["M9", 146.862, 178.105], ["M9", 146.862, 179.905], ["M9", 146.862, 181.705], ["M9", 146.862, 183.505], ["M9", 146.862, 185.305], ["M9", 146.862, 187.105], ["M9", 146.862, 188.905], ["M9", 146.862, 224.505], ["M9", 146.862, 226.331], ["M9", 146.862, 228.156], ["M9", 146.862, 229.982], ["M9", 146.862, 231.808], ["M9", 146.862, 233.633], ["M9", 146.862, 235.459], ["M9", 187.231, 24.505], ["M9", 187.231, 26.105], ["M9", 187.231, 27.705], ["M9", 187.231, 29.305], ["M9", 187.231, 30.905], ["M9", 187.231, 32.505], ["M9", 187.231, 34.105], ["M9", 187.231, 35.705], ["M9", 187.231, 37.305], ["M9", 187.231, 38.905], ["M9", 187.231, 74.505], ["M9", 187.231, 76.105], ["M9", 187.231, 77.705], ["M9", 187.231, 79.305], ["M9", 187.231, 80.905], ["M9", 187.231, 82.505], ["M9", 187.231, 84.105], ["M9", 187.231, 85.705], ["M9", 187.231, 87.305], ["M9", 187.231, 88.905], ["M9", 187.231, 124.505], ["M9", 187.231, 126.305], ["M9", 187.231, 128.105], ["M9", 187.231, 129.905], ["M9", 187.231, 131.705], ["M9", 187.231, 133.505], ["M9", 187.231, 135.305], ["M9", 187.231, 137.105], ["M9", 187.231, 138.905], ["M9", 187.231, 174.505], ["M9", 187.231, 176.305], ["M9", 187.231, 178.105], ["M9", 187.231, 179.905], ["M9", 187.231, 181.705], ["M9", 187.231, 183.505], ["M9", 187.231, 185.305], ["M9", 187.231, 187.105], ["M9", 187.231, 188.905], ["M9", 187.231, 224.505], ["M9", 187.231, 226.331], ["M9", 187.231, 228.156], ["M9", 187.231, 229.982], ["M9", 187.231, 231.808], ["M9", 187.231, 233.633], ["M9", 187.231, 235.459], ["M9", 197.899, 24.505], ["M9", 197.899, 26.105], ["M9", 197.899, 27.705], ["M9", 197.899, 29.305], ["M9", 197.899, 30.905], ["M9", 197.899, 32.505], ["M9", 197.899, 34.105], ["M9", 197.899, 35.705], ["M9", 197.899, 37.305], ["M9", 197.899, 38.905], ["M9", 197.899, 74.505], ["M9", 197.899, 76.105], ["M9", 197.899, 77.705], ["M9", 197.899, 79.305], ["M9", 197.899, 80.905], ["M9", 197.899, 82.505], ["M9", 197.899, 84.105], ["M9", 197.899, 85.705], ["M9", 197.899, 87.305], ["M9", 197.899, 88.905], ["M9", 197.899, 124.505], ["M9", 197.899, 126.305], ["M9", 197.899, 128.105], ["M9", 197.899, 129.905], ["M9", 197.899, 131.705], ["M9", 197.899, 133.505], ["M9", 197.899, 135.305], ["M9", 197.899, 137.105], ["M9", 197.899, 138.905], ["M9", 197.899, 174.505], ["M9", 197.899, 176.305], ["M9", 197.899, 178.105], ["M9", 197.899, 179.905], ["M9", 197.899, 181.705], ["M9", 197.899, 183.505], ["M9", 197.899, 185.305], ["M9", 197.899, 187.105], ["M9", 197.899, 188.905], ["M9", 197.899, 224.505], ["M9", 197.899, 226.331], ["M9", 197.899, 228.156], ["M9", 197.899, 229.982], ["M9", 197.899, 231.808], ["M9", 197.899, 233.633], ["M9", 197.899, 235.459], ["M9", 238.240, 24.505], ["M9", 238.240, 26.105], ["M9", 238.240, 27.705], ["M9", 238.240, 29.305], ["M9", 238.240, 30.905], ["M9", 238.240, 32.505], ["M9", 238.240, 34.105], ["M9", 238.240, 35.705], ["M9", 238.240, 37.305], ["M9", 238.240, 38.905], ["M9", 238.240, 74.505], ["M9", 238.240, 76.105], ["M9", 238.240, 77.705], ["M9", 238.240, 79.305], ["M9", 238.240, 80.905], ["M9", 238.240, 82.505], ["M9", 238.240, 84.105], ["M9", 238.240, 85.705], ["M9", 238.240, 87.305], ["M9", 238.240, 88.905], ["M9", 238.240, 124.505], ["M9", 238.240, 126.305], ["M9", 238.240, 128.105], ["M9", 238.240, 129.905], ["M9", 238.240, 131.705], ["M9", 238.240, 133.505], ["M9", 238.240, 135.305], ["M9", 238.240, 137.105], ["M9", 238.240, 138.905], ["M9", 238.240, 174.505], ["M9", 238.240, 176.305], ["M9", 238.240, 178.105], ["M9", 238.240, 179.905], ["M9", 238.240, 181.705], ["M9", 238.240, 183.505], ["M9", 238.240, 185.305], ["M9", 238.240, 187.105], ["M9", 238.240, 188.905], ["M9", 238.240, 224.505], ["M9", 238.240, 226.331], ["M9", 238.240, 228.156], ["M9", 238.240, 229.982], ["M9", 238.240, 231.808], ["M9", 238.240, 233.633], ["M9", 238.240, 235.459], ["M9", 245.638, 24.505], ["M9", 245.638, 26.105], ["M9", 245.638, 27.705], ["M9", 245.638, 29.305], ["M9", 245.638, 30.905], ["M9", 245.638, 32.505], ["M9", 245.638, 34.105], ["M9", 245.638, 35.705], ["M9", 245.638, 37.305], ["M9", 245.638, 38.905], ["M9", 245.638, 74.505], ["M9", 245.638, 76.105], ["M9", 245.638, 77.705], ["M9", 245.638, 79.305], ["M9", 245.638, 80.905], ["M9", 245.638, 82.505], ["M9", 245.638, 84.105], ["M9", 245.638, 85.705], ["M9", 245.638, 87.305], ["M9", 245.638, 88.905], ["M9", 245.638, 124.505], ["M9", 245.638, 126.305], ["M9", 245.638, 128.105], ["M9", 245.638, 129.905], ["M9", 245.638, 131.705], ["M9", 245.638, 133.505], ["M9", 245.638, 135.305], ["M9", 245.638, 137.105], ["M9", 245.638, 138.905], ["M9", 245.638, 174.505], ["M9", 245.638, 176.305], ["M9", 245.638, 178.105], ["M9", 245.638, 179.905], ["M9", 245.638, 181.705], ["M9", 245.638, 183.505], ["M9", 245.638, 185.305], ["M9", 245.638, 187.105], ["M9", 245.638, 188.905], ["M9", 245.638, 224.505], ["M9", 245.638, 226.331], ["M9", 245.638, 228.156], ["M9", 245.638, 229.982], ["M9", 245.638, 231.808], ["M9", 245.638, 233.633], ["M9", 245.638, 235.459], ["M9", 287.002, 24.505], ["M9", 287.002, 26.105], ["M9", 287.002, 27.705], ["M9", 287.002, 29.305], ["M9", 287.002, 30.905], ["M9", 287.002, 32.505], ["M9", 287.002, 34.105], ["M9", 287.002, 35.705], ["M9", 287.002, 37.305], ["M9", 287.002, 38.905], ["M9", 287.002, 74.505], ["M9", 287.002, 76.105], ["M9", 287.002, 77.705], ["M9", 287.002, 79.305], ["M9", 287.002, 80.905], ["M9", 287.002, 82.505], ["M9", 287.002, 84.105], ["M9", 287.002, 85.705], ["M9", 287.002, 87.305], ["M9", 287.002, 88.905], ["M9", 287.002, 124.505], ["M9", 287.002, 126.305], ["M9", 287.002, 128.105], ["M9", 287.002, 129.905], ["M9", 287.002, 131.705], ["M9", 287.002, 133.505], ["M9", 287.002, 135.305], ["M9", 287.002, 137.105], ["M9", 287.002, 138.905], ["M9", 287.002, 174.505], ["M9", 287.002, 176.305], ["M9", 287.002, 178.105], ["M9", 287.002, 179.905], ["M9", 287.002, 181.705], ["M9", 287.002, 183.505], ["M9", 287.002, 185.305], ["M9", 287.002, 187.105], ["M9", 287.002, 188.905], ["M9", 287.002, 224.505], ["M9", 287.002, 226.331], ["M9", 287.002, 228.156], ["M9", 287.002, 229.982], ["M9", 287.002, 231.808], ["M9", 287.002, 233.633], ["M9", 287.002, 235.459], ["M9", 294.400, 24.505], ["M9", 294.400, 26.105], ["M9", 294.400, 27.705], ["M9", 294.400, 29.305], ["M9", 294.400, 30.905], ["M9", 294.400, 32.505], ["M9", 294.400, 34.105], ["M9", 294.400, 35.705], ["M9", 294.400, 37.305], ["M9", 294.400, 38.905], ["M9", 294.400, 74.505], ["M9", 294.400, 76.105], ["M9", 294.400, 77.705], ["M9", 294.400, 79.305], ["M9", 294.400, 80.905], ["M9", 294.400, 82.505], ["M9", 294.400, 84.105], ["M9", 294.400, 85.705], ["M9", 294.400, 87.305], ["M9", 294.400, 88.905], ["M9", 294.400, 124.505], ["M9", 294.400, 126.305], ["M9", 294.400, 128.105], ["M9", 294.400, 129.905], ["M9", 294.400, 131.705], ["M9", 294.400, 133.505], ["M9", 294.400, 135.305], ["M9", 294.400, 137.105], ["M9", 294.400, 138.905], ["M9", 294.400, 174.505], ["M9", 294.400, 176.305], ["M9", 294.400, 178.105], ["M9", 294.400, 179.905], ["M9", 294.400, 181.705], ["M9", 294.400, 183.505], ["M9", 294.400, 185.305], ["M9", 294.400, 187.105], ["M9", 294.400, 188.905], ["M9", 294.400, 224.505], ["M9", 294.400, 226.331], ["M9", 294.400, 228.156], ["M9", 294.400, 229.982], ["M9", 294.400, 231.808], ["M9", 294.400, 233.633], ["M9", 294.400, 235.459], ["M9", 337.256, 24.505], ["M9", 337.256, 26.105], ["M9", 337.256, 27.705], ["M9", 337.256, 29.305], ["M9", 337.256, 30.905], ["M9", 337.256, 32.505], ["M9", 337.256, 34.105], ["M9", 337.256, 35.705], ["M9", 337.256, 37.305], ["M9", 337.256, 38.905], ["M9", 337.256, 74.505], ["M9", 337.256, 76.105], ["M9", 337.256, 77.705], ["M9", 337.256, 79.305], ["M9", 337.256, 80.905], ["M9", 337.256, 82.505], ["M9", 337.256, 84.105], ["M9", 337.256, 85.705], ["M9", 337.256, 87.305], ["M9", 337.256, 88.905], ["M9", 337.256, 124.505], ["M9", 337.256, 126.305], ["M9", 337.256, 128.105], ["M9", 337.256, 129.905], ["M9", 337.256, 131.705], ["M9", 337.256, 133.505], ["M9", 337.256, 135.305], ["M9", 337.256, 137.105], ["M9", 337.256, 138.905], ["M9", 337.256, 174.505], ["M9", 337.256, 176.305], ["M9", 337.256, 178.105], ["M9", 337.256, 179.905], ["M9", 337.256, 181.705], ["M9", 337.256, 183.505], ["M9", 337.256, 185.305], ["M9", 337.256, 187.105], ["M9", 337.256, 188.905], ["M9", 337.256, 224.505], ["M9", 337.256, 226.331], ["M9", 337.256, 228.156], ["M9", 337.256, 229.982], ["M9", 337.256, 231.808], ["M9", 337.256, 233.633], ["M9", 337.256, 235.459]]
