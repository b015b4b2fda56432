# Feed points with both bump grids 12.5 um east and 12.5 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 4.960, 12.005], ["M9", 4.960, 13.805], ["M9", 4.960, 15.605], ["M9", 4.960, 17.405], ["M9", 4.960, 19.205], ["M9", 4.960, 21.005], ["M9", 4.960, 22.805], ["M9", 4.960, 24.605], ["M9", 4.960, 26.405], ["M9", 4.960, 62.005], ["M9", 4.960, 63.605], ["M9", 4.960, 65.205], ["M9", 4.960, 66.805], ["M9", 4.960, 68.405], ["M9", 4.960, 70.005], ["M9", 4.960, 71.605], ["M9", 4.960, 73.205], ["M9", 4.960, 74.805], ["M9", 4.960, 76.405], ["M9", 4.960, 112.005], ["M9", 4.960, 113.605], ["M9", 4.960, 115.205], ["M9", 4.960, 116.805], ["M9", 4.960, 118.405], ["M9", 4.960, 120.005], ["M9", 4.960, 121.605], ["M9", 4.960, 123.205], ["M9", 4.960, 124.805], ["M9", 4.960, 126.405], ["M9", 4.960, 162.005], ["M9", 4.960, 163.805], ["M9", 4.960, 165.605], ["M9", 4.960, 167.405], ["M9", 4.960, 169.205], ["M9", 4.960, 171.005], ["M9", 4.960, 172.805], ["M9", 4.960, 174.605], ["M9", 4.960, 176.405], ["M9", 4.960, 212.005], ["M9", 4.960, 213.805], ["M9", 4.960, 215.605], ["M9", 4.960, 217.405], ["M9", 4.960, 219.205], ["M9", 4.960, 221.005], ["M9", 4.960, 222.805], ["M9", 4.960, 224.605], ["M9", 4.960, 226.405], ["M9", 51.678, 12.005], ["M9", 51.678, 13.805], ["M9", 51.678, 15.605], ["M9", 51.678, 17.405], ["M9", 51.678, 19.205], ["M9", 51.678, 21.005], ["M9", 51.678, 22.805], ["M9", 51.678, 24.605], ["M9", 51.678, 26.405], ["M9", 51.678, 62.005], ["M9", 51.678, 63.605], ["M9", 51.678, 65.205], ["M9", 51.678, 66.805], ["M9", 51.678, 68.405], ["M9", 51.678, 70.005], ["M9", 51.678, 71.605], ["M9", 51.678, 73.205], ["M9", 51.678, 74.805], ["M9", 51.678, 76.405], ["M9", 51.678, 112.005], ["M9", 51.678, 113.605], ["M9", 51.678, 115.205], ["M9", 51.678, 116.805], ["M9", 51.678, 118.405], ["M9", 51.678, 120.005], ["M9", 51.678, 121.605], ["M9", 51.678, 123.205], ["M9", 51.678, 124.805], ["M9", 51.678, 126.405], ["M9", 51.678, 162.005], ["M9", 51.678, 163.805], ["M9", 51.678, 165.605], ["M9", 51.678, 167.405], ["M9", 51.678, 169.205], ["M9", 51.678, 171.005], ["M9", 51.678, 172.805], ["M9", 51.678, 174.605], ["M9", 51.678, 176.405], ["M9", 51.678, 212.005], ["M9", 51.678, 213.805], ["M9", 51.678, 215.605], ["M9", 51.678, 217.405], ["M9", 51.678, 219.205], ["M9", 51.678, 221.005], ["M9", 51.678, 222.805], ["M9", 51.678, 224.605], ["M9", 51.678, 226.405], ["M9", 58.455, 12.005], ["M9", 58.455, 13.805], ["M9", 58.455, 15.605], ["M9", 58.455, 17.405], ["M9", 58.455, 19.205], ["M9", 58.455, 21.005], ["M9", 58.455, 22.805], ["M9", 58.455, 24.605], ["M9", 58.455, 26.405], ["M9", 58.455, 62.005], ["M9", 58.455, 63.605], ["M9", 58.455, 65.205], ["M9", 58.455, 66.805], ["M9", 58.455, 68.405], ["M9", 58.455, 70.005], ["M9", 58.455, 71.605], ["M9", 58.455, 73.205], ["M9", 58.455, 74.805], ["M9", 58.455, 76.405], ["M9", 58.455, 112.005], ["M9", 58.455, 113.605], ["M9", 58.455, 115.205], ["M9", 58.455, 116.805], ["M9", 58.455, 118.405], ["M9", 58.455, 120.005], ["M9", 58.455, 121.605], ["M9", 58.455, 123.205], ["M9", 58.455, 124.805], ["M9", 58.455, 126.405], ["M9", 58.455, 162.005], ["M9", 58.455, 163.805], ["M9", 58.455, 165.605], ["M9", 58.455, 167.405], ["M9", 58.455, 169.205], ["M9", 58.455, 171.005], ["M9", 58.455, 172.805], ["M9", 58.455, 174.605], ["M9", 58.455, 176.405], ["M9", 58.455, 212.005], ["M9", 58.455, 213.805], ["M9", 58.455, 215.605], ["M9", 58.455, 217.405], ["M9", 58.455, 219.205], ["M9", 58.455, 221.005], ["M9", 58.455, 222.805], ["M9", 58.455, 224.605], ["M9", 58.455, 226.405], ["M9", 97.956, 61.405], ["M9", 97.956, 61.816], ["M9", 97.956, 62.226], ["M9", 97.956, 62.637], ["M9", 97.956, 63.047], ["M9", 97.956, 63.458], ["M9", 97.956, 63.868], ["M9", 97.956, 64.279], ["M9", 97.956, 64.689], ["M9", 97.956, 65.100], ["M9", 97.956, 65.510], ["M9", 97.956, 65.921], ["M9", 97.956, 66.331], ["M9", 97.956, 66.742], ["M9", 97.956, 67.152], ["M9", 97.956, 67.563], ["M9", 97.956, 67.973], ["M9", 97.956, 68.384], ["M9", 97.956, 68.794], ["M9", 97.956, 69.205], ["M9", 97.956, 69.616], ["M9", 97.956, 70.026], ["M9", 97.956, 70.437], ["M9", 97.956, 70.847], ["M9", 97.956, 71.258], ["M9", 97.956, 71.668], ["M9", 97.956, 72.079], ["M9", 97.956, 72.489], ["M9", 97.956, 72.900], ["M9", 97.956, 73.310], ["M9", 97.956, 73.721], ["M9", 97.956, 74.131], ["M9", 97.956, 74.542], ["M9", 97.956, 74.952], ["M9", 97.956, 75.363], ["M9", 97.956, 75.773], ["M9", 97.956, 76.184], ["M9", 97.956, 76.594], ["M9", 97.956, 77.005], ["M9", 97.956, 111.405], ["M9", 97.956, 111.816], ["M9", 97.956, 112.226], ["M9", 97.956, 112.637], ["M9", 97.956, 113.047], ["M9", 97.956, 113.458], ["M9", 97.956, 113.868], ["M9", 97.956, 114.279], ["M9", 97.956, 114.689], ["M9", 97.956, 115.100], ["M9", 97.956, 115.510], ["M9", 97.956, 115.921], ["M9", 97.956, 116.331], ["M9", 97.956, 116.742], ["M9", 97.956, 117.152], ["M9", 97.956, 117.563], ["M9", 97.956, 117.973], ["M9", 97.956, 118.384], ["M9", 97.956, 118.794], ["M9", 97.956, 119.205], ["M9", 97.956, 119.616], ["M9", 97.956, 120.026], ["M9", 97.956, 120.437], ["M9", 97.956, 120.847], ["M9", 97.956, 121.258], ["M9", 97.956, 121.668], ["M9", 97.956, 122.079], ["M9", 97.956, 122.489], ["M9", 97.956, 122.900], ["M9", 97.956, 123.310], ["M9", 97.956, 123.721], ["M9", 97.956, 124.131], ["M9", 97.956, 124.542], ["M9", 97.956, 124.952], ["M9", 97.956, 125.363], ["M9", 97.956, 125.773], ["M9", 97.956, 126.184], ["M9", 97.956, 126.594], ["M9", 97.956, 127.005], ["M9", 97.956, 161.405], ["M9", 97.956, 161.805], ["M9", 97.956, 162.205], ["M9", 97.956, 162.605], ["M9", 97.956, 163.005], ["M9", 97.956, 163.405], ["M9", 97.956, 163.805], ["M9", 97.956, 164.205], ["M9", 97.956, 164.605], ["M9", 97.956, 165.005], ["M9", 97.956, 165.405], ["M9", 97.956, 165.805], ["M9", 97.956, 166.205], ["M9", 97.956, 166.605], ["M9", 97.956, 167.005], ["M9", 97.956, 167.405], ["M9", 97.956, 167.805], ["M9", 97.956, 168.205], ["M9", 97.956, 168.605], ["M9", 97.956, 169.005], ["M9", 97.956, 169.405], ["M9", 97.956, 169.805], ["M9", 97.956, 170.205], ["M9", 97.956, 170.605], ["M9", 97.956, 171.005], ["M9", 97.956, 171.405], ["M9", 97.956, 171.805], ["M9", 97.956, 172.205], ["M9", 97.956, 172.605], ["M9", 97.956, 173.005], ["M9", 97.956, 173.405], ["M9", 97.956, 173.805], ["M9", 97.956, 174.205], ["M9", 97.956, 174.605], ["M9", 97.956, 175.005], ["M9", 97.956, 175.405], ["M9", 97.956, 175.805], ["M9", 97.956, 176.205], ["M9", 97.956, 176.605], ["M9", 97.956, 177.005], ["M9", 100.440, 12.005], ["M9", 100.440, 13.805], ["M9", 100.440, 15.605], ["M9", 100.440, 17.405], ["M9", 100.440, 19.205], ["M9", 100.440, 21.005], ["M9", 100.440, 22.805], ["M9", 100.440, 24.605], ["M9", 100.440, 26.405], ["M9", 100.440, 62.005], ["M9", 100.440, 63.605], ["M9", 100.440, 65.205], ["M9", 100.440, 66.805], ["M9", 100.440, 68.405], ["M9", 100.440, 70.005], ["M9", 100.440, 71.605], ["M9", 100.440, 73.205], ["M9", 100.440, 74.805], ["M9", 100.440, 76.405], ["M9", 100.440, 112.005], ["M9", 100.440, 113.605], ["M9", 100.440, 115.205], ["M9", 100.440, 116.805], ["M9", 100.440, 118.405], ["M9", 100.440, 120.005], ["M9", 100.440, 121.605], ["M9", 100.440, 123.205], ["M9", 100.440, 124.805], ["M9", 100.440, 126.405], ["M9", 100.440, 162.005], ["M9", 100.440, 163.805], ["M9", 100.440, 165.605], ["M9", 100.440, 167.405], ["M9", 100.440, 169.205], ["M9", 100.440, 171.005], ["M9", 100.440, 172.805], ["M9", 100.440, 174.605], ["M9", 100.440, 176.405], ["M9", 100.440, 212.005], ["M9", 100.440, 213.805], ["M9", 100.440, 215.605], ["M9", 100.440, 217.405], ["M9", 100.440, 219.205], ["M9", 100.440, 221.005], ["M9", 100.440, 222.805], ["M9", 100.440, 224.605], ["M9", 100.440, 226.405], ["M9", 107.217, 12.005], ["M9", 107.217, 13.805], ["M9", 107.217, 15.605], ["M9", 107.217, 17.405], ["M9", 107.217, 19.205], ["M9", 107.217, 21.005], ["M9", 107.217, 22.805], ["M9", 107.217, 24.605], ["M9", 107.217, 26.405], ["M9", 107.217, 62.005], ["M9", 107.217, 63.605], ["M9", 107.217, 65.205], ["M9", 107.217, 66.805], ["M9", 107.217, 68.405], ["M9", 107.217, 70.005], ["M9", 107.217, 71.605], ["M9", 107.217, 73.205], ["M9", 107.217, 74.805], ["M9", 107.217, 76.405], ["M9", 107.217, 112.005], ["M9", 107.217, 113.605], ["M9", 107.217, 115.205], ["M9", 107.217, 116.805], ["M9", 107.217, 118.405], ["M9", 107.217, 120.005], ["M9", 107.217, 121.605], ["M9", 107.217, 123.205], ["M9", 107.217, 124.805], ["M9", 107.217, 126.405], ["M9", 107.217, 162.005], ["M9", 107.217, 163.805], ["M9", 107.217, 165.605], ["M9", 107.217, 167.405], ["M9", 107.217, 169.205], ["M9", 107.217, 171.005], ["M9", 107.217, 172.805], ["M9", 107.217, 174.605], ["M9", 107.217, 176.405], ["M9", 107.217, 212.005], ["M9", 107.217, 213.805], ["M9", 107.217, 215.605], ["M9", 107.217, 217.405], ["M9", 107.217, 219.205], ["M9", 107.217, 221.005], ["M9", 107.217, 222.805], ["M9", 107.217, 224.605], ["M9", 107.217, 226.405], ["M9", 154.734, 12.005], ["M9", 154.734, 13.805], ["M9", 154.734, 15.605], ["M9", 154.734, 17.405], ["M9", 154.734, 19.205], ["M9", 154.734, 21.005], ["M9", 154.734, 22.805], ["M9", 154.734, 24.605], ["M9", 154.734, 26.405], ["M9", 154.734, 62.005], ["M9", 154.734, 63.605], ["M9", 154.734, 65.205], ["M9", 154.734, 66.805], ["M9", 154.734, 68.405], ["M9", 154.734, 70.005], ["M9", 154.734, 71.605], ["M9", 154.734, 73.205], ["M9", 154.734, 74.805], ["M9", 154.734, 76.405], ["M9", 154.734, 112.005], ["M9", 154.734, 113.605], ["M9", 154.734, 115.205], ["M9", 154.734, 116.805], ["M9", 154.734, 118.405], ["M9", 154.734, 120.005], ["M9", 154.734, 121.605], ["M9", 154.734, 123.205], ["M9", 154.734, 124.805], ["M9", 154.734, 126.405], ["M9", 154.734, 162.005], ["M9", 154.734, 163.805], ["M9", 154.734, 165.605], ["M9", 154.734, 167.405], ["M9", 154.734, 169.205], ["M9", 154.734, 171.005], ["M9", 154.734, 172.805], ["M9", 154.734, 174.605], ["M9", 154.734, 176.405], ["M9", 154.734, 212.005], ["M9", 154.734, 213.805], ["M9", 154.734, 215.605], ["M9", 154.734, 217.405], ["M9", 154.734, 219.205], ["M9", 154.734, 221.005], ["M9", 154.734, 222.805], ["M9", 154.734, 224.605], ["M9", 154.734, 226.405], ["M9", 195.099, 12.005], ["M9", 195.099, 13.805], ["M9", 195.099, 15.605], ["M9", 195.099, 17.405], ["M9", 195.099, 19.205], ["M9", 195.099, 21.005], ["M9", 195.099, 22.805], ["M9", 195.099, 24.605], ["M9", 195.099, 26.405], ["M9", 195.099, 62.005], ["M9", 195.099, 63.605], ["M9", 195.099, 65.205], ["M9", 195.099, 66.805], ["M9", 195.099, 68.405], ["M9", 195.099, 70.005], ["M9", 195.099, 71.605], ["M9", 195.099, 73.205], ["M9", 195.099, 74.805], ["M9", 195.099, 76.405], ["M9", 195.099, 112.005], ["M9", 195.099, 113.605], ["M9", 195.099, 115.205], ["M9", 195.099, 116.805], ["M9", 195.099, 118.405], ["M9", 195.099, 120.005], ["M9", 195.099, 121.605], ["M9", 195.099, 123.205], ["M9", 195.099, 124.805], ["M9", 195.099, 126.405], ["M9", 195.099, 162.005], ["M9", 195.099, 163.805], ["M9", 195.099, 165.605], ["M9", 195.099, 167.405], ["M9", 195.099, 169.205], ["M9", 195.099, 171.005], ["M9", 195.099, 172.805], ["M9", 195.099, 174.605], ["M9", 195.099, 176.405], ["M9", 195.099, 212.005], ["M9", 195.099, 213.805], ["M9", 195.099, 215.605], ["M9", 195.099, 217.405], ["M9", 195.099, 219.205], ["M9", 195.099, 221.005], ["M9", 195.099, 222.805], ["M9", 195.099, 224.605], ["M9", 195.099, 226.405], ["M9", 205.766, 12.005], ["M9", 205.766, 13.805], ["M9", 205.766, 15.605], ["M9", 205.766, 17.405], ["M9", 205.766, 19.205], ["M9", 205.766, 21.005], ["M9", 205.766, 22.805], ["M9", 205.766, 24.605], ["M9", 205.766, 26.405], ["M9", 205.766, 62.005], ["M9", 205.766, 63.605], ["M9", 205.766, 65.205], ["M9", 205.766, 66.805], ["M9", 205.766, 68.405], ["M9", 205.766, 70.005], ["M9", 205.766, 71.605], ["M9", 205.766, 73.205], ["M9", 205.766, 74.805], ["M9", 205.766, 76.405], ["M9", 205.766, 112.005], ["M9", 205.766, 113.605], ["M9", 205.766, 115.205], ["M9", 205.766, 116.805], ["M9", 205.766, 118.405], ["M9", 205.766, 120.005], ["M9", 205.766, 121.605], ["M9", 205.766, 123.205], ["M9", 205.766, 124.805], ["M9", 205.766, 126.405], ["M9", 205.766, 162.005], ["M9", 205.766, 163.805], ["M9", 205.766, 165.605], ["M9", 205.766, 167.405], ["M9", 205.766, 169.205], ["M9", 205.766, 171.005], ["M9", 205.766, 172.805], ["M9", 205.766, 174.605], ["M9", 205.766, 176.405], ["M9", 205.766, 212.005], ["M9", 205.766, 213.805], ["M9", 205.766, 215.605], ["M9", 205.766, 217.405], ["M9", 205.766, 219.205], ["M9", 205.766, 221.005], ["M9", 205.766, 222.805], ["M9", 205.766, 224.605], ["M9", 205.766, 226.405], ["M9", 249.615, 12.005], ["M9", 249.615, 13.805], ["M9", 249.615, 15.605], ["M9", 249.615, 17.405], ["M9", 249.615, 19.205], ["M9", 249.615, 21.005], ["M9", 249.615, 22.805], ["M9", 249.615, 24.605], ["M9", 249.615, 26.405], ["M9", 249.615, 62.005], ["M9", 249.615, 63.605], ["M9", 249.615, 65.205], ["M9", 249.615, 66.805], ["M9", 249.615, 68.405], ["M9", 249.615, 70.005], ["M9", 249.615, 71.605], ["M9", 249.615, 73.205], ["M9", 249.615, 74.805], ["M9", 249.615, 76.405], ["M9", 249.615, 112.005], ["M9", 249.615, 113.605], ["M9", 249.615, 115.205], ["M9", 249.615, 116.805], ["M9", 249.615, 118.405], ["M9", 249.615, 120.005], ["M9", 249.615, 121.605], ["M9", 249.615, 123.205], ["M9", 249.615, 124.805], ["M9", 249.615, 126.405], ["M9", 249.615, 162.005], ["M9", 249.615, 163.805], ["M9", 249.615, 165.605], ["M9", 249.615, 167.405], ["M9", 249.615, 169.205], ["M9", 249.615, 171.005], ["M9", 249.615, 172.805], ["M9", 249.615, 174.605], ["M9", 249.615, 176.405], ["M9", 249.615, 212.005], ["M9", 249.615, 213.805], ["M9", 249.615, 215.605], ["M9", 249.615, 217.405], ["M9", 249.615, 219.205], ["M9", 249.615, 221.005], ["M9", 249.615, 222.805], ["M9", 249.615, 224.605], ["M9", 249.615, 226.405], ["M9", 256.392, 12.005], ["M9", 256.392, 13.805], ["M9", 256.392, 15.605], ["M9", 256.392, 17.405], ["M9", 256.392, 19.205], ["M9", 256.392, 21.005], ["M9", 256.392, 22.805], ["M9", 256.392, 24.605], ["M9", 256.392, 26.405], ["M9", 256.392, 62.005], ["M9", 256.392, 63.605], ["M9", 256.392, 65.205], ["M9", 256.392, 66.805], ["M9", 256.392, 68.405], ["M9", 256.392, 70.005], ["M9", 256.392, 71.605], ["M9", 256.392, 73.205], ["M9", 256.392, 74.805], ["M9", 256.392, 76.405], ["M9", 256.392, 112.005], ["M9", 256.392, 113.605], ["M9", 256.392, 115.205], ["M9", 256.392, 116.805], ["M9", 256.392, 118.405], ["M9", 256.392, 120.005], ["M9", 256.392, 121.605], ["M9", 256.392, 123.205], ["M9", 256.392, 124.805], ["M9", 256.392, 126.405], ["M9", 256.392, 162.005], ["M9", 256.392, 163.805], ["M9", 256.392, 165.605], ["M9", 256.392, 167.405], ["M9", 256.392, 169.205], ["M9", 256.392, 171.005], ["M9", 256.392, 172.805], ["M9", 256.392, 174.605], ["M9", 256.392, 176.405], ["M9", 256.392, 212.005], ["M9", 256.392, 213.805], ["M9", 256.392, 215.605], ["M9", 256.392, 217.405], ["M9", 256.392, 219.205], ["M9", 256.392, 221.005], ["M9", 256.392, 222.805], ["M9", 256.392, 224.605], ["M9", 256.392, 226.405], ["M9", 298.377, 12.005], ["M9", 298.377, 13.805], ["M9", 298.377, 15.605], ["M9", 298.377, 17.405], ["M9", 298.377, 19.205], ["M9", 298.377, 21.005], ["M9", 298.377, 22.805], ["M9", 298.377, 24.605], ["M9", 298.377, 26.405], ["M9", 298.377, 62.005], ["M9", 298.377, 63.605], ["M9", 298.377, 65.205], ["M9", 298.377, 66.805], ["M9", 298.377, 68.405], ["M9", 298.377, 70.005], ["M9", 298.377, 71.605], ["M9", 298.377, 73.205], ["M9", 298.377, 74.805], ["M9", 298.377, 76.405], ["M9", 298.377, 112.005], ["M9", 298.377, 113.605], ["M9", 298.377, 115.205], ["M9", 298.377, 116.805], ["M9", 298.377, 118.405], ["M9", 298.377, 120.005], ["M9", 298.377, 121.605], ["M9", 298.377, 123.205], ["M9", 298.377, 124.805], ["M9", 298.377, 126.405], ["M9", 298.377, 162.005], ["M9", 298.377, 163.805], ["M9", 298.377, 165.605], ["M9", 298.377, 167.405], ["M9", 298.377, 169.205], ["M9", 298.377, 171.005], ["M9", 298.377, 172.805], ["M9", 298.377, 174.605], ["M9", 298.377, 176.405], ["M9", 298.377, 212.005], ["M9", 298.377, 213.805], ["M9", 298.377, 215.605], ["M9", 298.377, 217.405], ["M9", 298.377, 219.205], ["M9", 298.377, 221.005], ["M9", 298.377, 222.805], ["M9", 298.377, 224.605], ["M9", 298.377, 226.405], ["M9", 305.154, 12.005], ["M9", 305.154, 13.805], ["M9", 305.154, 15.605], ["M9", 305.154, 17.405], ["M9", 305.154, 19.205], ["M9", 305.154, 21.005], ["M9", 305.154, 22.805], ["M9", 305.154, 24.605], ["M9", 305.154, 26.405], ["M9", 305.154, 62.005], ["M9", 305.154, 63.605], ["M9", 305.154, 65.205], ["M9", 305.154, 66.805], ["M9", 305.154, 68.405], ["M9", 305.154, 70.005], ["M9", 305.154, 71.605], ["M9", 305.154, 73.205], ["M9", 305.154, 74.805], ["M9", 305.154, 76.405], ["M9", 305.154, 112.005], ["M9", 305.154, 113.605], ["M9", 305.154, 115.205], ["M9", 305.154, 116.805], ["M9", 305.154, 118.405], ["M9", 305.154, 120.005], ["M9", 305.154, 121.605], ["M9", 305.154, 123.205], ["M9", 305.154, 124.805], ["M9", 305.154, 126.405], ["M9", 305.154, 162.005], ["M9", 305.154, 163.805], ["M9", 305.154, 165.605], ["M9", 305.154, 167.405], ["M9", 305.154, 169.205], ["M9", 305.154, 171.005], ["M9", 305.154, 172.805], ["M9", 305.154, 174.605], ["M9", 305.154, 176.405], ["M9", 305.154, 212.005], ["M9", 305.154, 213.805], ["M9", 305.154, 215.605], ["M9", 305.154, 217.405], ["M9", 305.154, 219.205], ["M9", 305.154, 221.005], ["M9", 305.154, 222.805], ["M9", 305.154, 224.605], ["M9", 305.154, 226.405], ["M9", 345.458, 12.005], ["M9", 345.458, 13.805], ["M9", 345.458, 15.605], ["M9", 345.458, 17.405], ["M9", 345.458, 19.205], ["M9", 345.458, 21.005], ["M9", 345.458, 22.805], ["M9", 345.458, 24.605], ["M9", 345.458, 26.405], ["M9", 345.458, 62.005], ["M9", 345.458, 63.605], ["M9", 345.458, 65.205], ["M9", 345.458, 66.805], ["M9", 345.458, 68.405], ["M9", 345.458, 70.005], ["M9", 345.458, 71.605], ["M9", 345.458, 73.205], ["M9", 345.458, 74.805], ["M9", 345.458, 76.405], ["M9", 345.458, 112.005], ["M9", 345.458, 113.605], ["M9", 345.458, 115.205], ["M9", 345.458, 116.805], ["M9", 345.458, 118.405], ["M9", 345.458, 120.005], ["M9", 345.458, 121.605], ["M9", 345.458, 123.205], ["M9", 345.458, 124.805], ["M9", 345.458, 126.405], ["M9", 345.458, 162.005], ["M9", 345.458, 163.805], ["M9", 345.458, 165.605], ["M9", 345.458, 167.405], ["M9", 345.458, 169.205], ["M9", 345.458, 171.005], ["M9", 345.458, 172.805], ["M9", 345.458, 174.605], ["M9", 345.458, 176.405], ["M9", 345.458, 212.005], ["M9", 345.458, 213.805], ["M9", 345.458, 215.605], ["M9", 345.458, 217.405], ["M9", 345.458, 219.205], ["M9", 345.458, 221.005], ["M9", 345.458, 222.805], ["M9", 345.458, 224.605], ["M9", 345.458, 226.405]]
sources.VSS = [["M9", 26.148, 37.005], ["M9", 26.148, 38.605], ["M9", 26.148, 40.205], ["M9", 26.148, 41.805], ["M9", 26.148, 43.405], ["M9", 26.148, 45.005], ["M9", 26.148, 46.605], ["M9", 26.148, 48.205], ["M9", 26.148, 49.805], ["M9", 26.148, 51.405], ["M9", 26.148, 87.005], ["M9", 26.148, 88.605], ["M9", 26.148, 90.205], ["M9", 26.148, 91.805], ["M9", 26.148, 93.405], ["M9", 26.148, 95.005], ["M9", 26.148, 96.605], ["M9", 26.148, 98.205], ["M9", 26.148, 99.805], ["M9", 26.148, 101.405], ["M9", 26.148, 137.005], ["M9", 26.148, 138.805], ["M9", 26.148, 140.605], ["M9", 26.148, 142.405], ["M9", 26.148, 144.205], ["M9", 26.148, 146.005], ["M9", 26.148, 147.805], ["M9", 26.148, 149.605], ["M9", 26.148, 151.405], ["M9", 26.148, 187.005], ["M9", 26.148, 188.805], ["M9", 26.148, 190.605], ["M9", 26.148, 192.405], ["M9", 26.148, 194.205], ["M9", 26.148, 196.005], ["M9", 26.148, 197.805], ["M9", 26.148, 199.605], ["M9", 26.148, 201.405], ["M9", 32.925, 37.005], ["M9", 32.925, 38.605], ["M9", 32.925, 40.205], ["M9", 32.925, 41.805], ["M9", 32.925, 43.405], ["M9", 32.925, 45.005], ["M9", 32.925, 46.605], ["M9", 32.925, 48.205], ["M9", 32.925, 49.805], ["M9", 32.925, 51.405], ["M9", 32.925, 87.005], ["M9", 32.925, 88.605], ["M9", 32.925, 90.205], ["M9", 32.925, 91.805], ["M9", 32.925, 93.405], ["M9", 32.925, 95.005], ["M9", 32.925, 96.605], ["M9", 32.925, 98.205], ["M9", 32.925, 99.805], ["M9", 32.925, 101.405], ["M9", 32.925, 137.005], ["M9", 32.925, 138.805], ["M9", 32.925, 140.605], ["M9", 32.925, 142.405], ["M9", 32.925, 144.205], ["M9", 32.925, 146.005], ["M9", 32.925, 147.805], ["M9", 32.925, 149.605], ["M9", 32.925, 151.405], ["M9", 32.925, 187.005], ["M9", 32.925, 188.805], ["M9", 32.925, 190.605], ["M9", 32.925, 192.405], ["M9", 32.925, 194.205], ["M9", 32.925, 196.005], ["M9", 32.925, 197.805], ["M9", 32.925, 199.605], ["M9", 32.925, 201.405], ["M9", 74.890, 37.005], ["M9", 74.890, 38.605], ["M9", 74.890, 40.205], ["M9", 74.890, 41.805], ["M9", 74.890, 43.405], ["M9", 74.890, 45.005], ["M9", 74.890, 46.605], ["M9", 74.890, 48.205], ["M9", 74.890, 49.805], ["M9", 74.890, 51.405], ["M9", 74.890, 87.005], ["M9", 74.890, 88.605], ["M9", 74.890, 90.205], ["M9", 74.890, 91.805], ["M9", 74.890, 93.405], ["M9", 74.890, 95.005], ["M9", 74.890, 96.605], ["M9", 74.890, 98.205], ["M9", 74.890, 99.805], ["M9", 74.890, 101.405], ["M9", 74.890, 137.005], ["M9", 74.890, 138.805], ["M9", 74.890, 140.605], ["M9", 74.890, 142.405], ["M9", 74.890, 144.205], ["M9", 74.890, 146.005], ["M9", 74.890, 147.805], ["M9", 74.890, 149.605], ["M9", 74.890, 151.405], ["M9", 74.890, 187.005], ["M9", 74.890, 188.805], ["M9", 74.890, 190.605], ["M9", 74.890, 192.405], ["M9", 74.890, 194.205], ["M9", 74.890, 196.005], ["M9", 74.890, 197.805], ["M9", 74.890, 199.605], ["M9", 74.890, 201.405], ["M9", 81.667, 37.005], ["M9", 81.667, 38.605], ["M9", 81.667, 40.205], ["M9", 81.667, 41.805], ["M9", 81.667, 43.405], ["M9", 81.667, 45.005], ["M9", 81.667, 46.605], ["M9", 81.667, 48.205], ["M9", 81.667, 49.805], ["M9", 81.667, 51.405], ["M9", 81.667, 87.005], ["M9", 81.667, 88.605], ["M9", 81.667, 90.205], ["M9", 81.667, 91.805], ["M9", 81.667, 93.405], ["M9", 81.667, 95.005], ["M9", 81.667, 96.605], ["M9", 81.667, 98.205], ["M9", 81.667, 99.805], ["M9", 81.667, 101.405], ["M9", 81.667, 137.005], ["M9", 81.667, 138.805], ["M9", 81.667, 140.605], ["M9", 81.667, 142.405], ["M9", 81.667, 144.205], ["M9", 81.667, 146.005], ["M9", 81.667, 147.805], ["M9", 81.667, 149.605], ["M9", 81.667, 151.405], ["M9", 81.667, 187.005], ["M9", 81.667, 188.805], ["M9", 81.667, 190.605], ["M9", 81.667, 192.405], ["M9", 81.667, 194.205], ["M9", 81.667, 196.005], ["M9", 81.667, 197.805], ["M9", 81.667, 199.605], ["M9", 81.667, 201.405], ["M9", 125.518, 37.005], ["M9", 125.518, 38.605], ["M9", 125.518, 40.205], ["M9", 125.518, 41.805], ["M9", 125.518, 43.405], ["M9", 125.518, 45.005], ["M9", 125.518, 46.605], ["M9", 125.518, 48.205], ["M9", 125.518, 49.805], ["M9", 125.518, 51.405], ["M9", 125.518, 87.005], ["M9", 125.518, 88.605], ["M9", 125.518, 90.205], ["M9", 125.518, 91.805], ["M9", 125.518, 93.405], ["M9", 125.518, 95.005], ["M9", 125.518, 96.605], ["M9", 125.518, 98.205], ["M9", 125.518, 99.805], ["M9", 125.518, 101.405], ["M9", 125.518, 137.005], ["M9", 125.518, 138.805], ["M9", 125.518, 140.605], ["M9", 125.518, 142.405], ["M9", 125.518, 144.205], ["M9", 125.518, 146.005], ["M9", 125.518, 147.805], ["M9", 125.518, 149.605], ["M9", 125.518, 151.405], ["M9", 125.518, 187.005], ["M9", 125.518, 188.805], ["M9", 125.518, 190.605], ["M9", 125.518, 192.405], ["M9", 125.518, 194.205], ["M9", 125.518, 196.005], ["M9", 125.518, 197.805], ["M9", 125.518, 199.605], ["M9", 125.518, 201.405], ["M9", 169.850, 37.005], ["M9", 169.850, 38.605], ["M9", 169.850, 40.205], ["M9", 169.850, 41.805], ["M9", 169.850, 43.405], ["M9", 169.850, 45.005], ["M9", 169.850, 46.605], ["M9", 169.850, 48.205], ["M9", 169.850, 49.805], ["M9", 169.850, 51.405], ["M9", 169.850, 87.005], ["M9", 169.850, 88.605], ["M9", 169.850, 90.205], ["M9", 169.850, 91.805], ["M9", 169.850, 93.405], ["M9", 169.850, 95.005], ["M9", 169.850, 96.605], ["M9", 169.850, 98.205], ["M9", 169.850, 99.805], ["M9", 169.850, 101.405], ["M9", 169.850, 137.005], ["M9", 169.850, 138.805], ["M9", 169.850, 140.605], ["M9", 169.850, 142.405], ["M9", 169.850, 144.205], ["M9", 169.850, 146.005], ["M9", 169.850, 147.805], ["M9", 169.850, 149.605], ["M9", 169.850, 151.405], ["M9", 169.850, 187.005], ["M9", 169.850, 188.805], ["M9", 169.850, 190.605], ["M9", 169.850, 192.405], ["M9", 169.850, 194.205], ["M9", 169.850, 196.005], ["M9", 169.850, 197.805], ["M9", 169.850, 199.605], ["M9", 169.850, 201.405], ["M9", 176.564, 37.005], ["M9", 176.564, 38.605], ["M9", 176.564, 40.205], ["M9", 176.564, 41.805], ["M9", 176.564, 43.405], ["M9", 176.564, 45.005], ["M9", 176.564, 46.605], ["M9", 176.564, 48.205], ["M9", 176.564, 49.805], ["M9", 176.564, 51.405], ["M9", 176.564, 87.005], ["M9", 176.564, 88.605], ["M9", 176.564, 90.205], ["M9", 176.564, 91.805], ["M9", 176.564, 93.405], ["M9", 176.564, 95.005], ["M9", 176.564, 96.605], ["M9", 176.564, 98.205], ["M9", 176.564, 99.805], ["M9", 176.564, 101.405], ["M9", 176.564, 137.005], ["M9", 176.564, 138.805], ["M9", 176.564, 140.605], ["M9", 176.564, 142.405], ["M9", 176.564, 144.205], ["M9", 176.564, 146.005], ["M9", 176.564, 147.805], ["M9", 176.564, 149.605], ["M9", 176.564, 151.405], ["M9", 176.564, 187.005], ["M9", 176.564, 188.805], ["M9", 176.564, 190.605], ["M9", 176.564, 192.405], ["M9", 176.564, 194.205], ["M9", 176.564, 196.005], ["M9", 176.564, 197.805], ["M9", 176.564, 199.605], ["M9", 176.564, 201.405], ["M9", 224.065, 37.005], ["M9", 224.065, 38.605], ["M9", 224.065, 40.205], ["M9", 224.065, 41.805], ["M9", 224.065, 43.405], ["M9", 224.065, 45.005], ["M9", 224.065, 46.605], ["M9", 224.065, 48.205], ["M9", 224.065, 49.805], ["M9", 224.065, 51.405], ["M9", 224.065, 87.005], ["M9", 224.065, 88.605], ["M9", 224.065, 90.205], ["M9", 224.065, 91.805], ["M9", 224.065, 93.405], ["M9", 224.065, 95.005], ["M9", 224.065, 96.605], ["M9", 224.065, 98.205], ["M9", 224.065, 99.805], ["M9", 224.065, 101.405], ["M9", 224.065, 137.005], ["M9", 224.065, 138.805], ["M9", 224.065, 140.605], ["M9", 224.065, 142.405], ["M9", 224.065, 144.205], ["M9", 224.065, 146.005], ["M9", 224.065, 147.805], ["M9", 224.065, 149.605], ["M9", 224.065, 151.405], ["M9", 224.065, 187.005], ["M9", 224.065, 188.805], ["M9", 224.065, 190.605], ["M9", 224.065, 192.405], ["M9", 224.065, 194.205], ["M9", 224.065, 196.005], ["M9", 224.065, 197.805], ["M9", 224.065, 199.605], ["M9", 224.065, 201.405], ["M9", 230.842, 37.005], ["M9", 230.842, 38.605], ["M9", 230.842, 40.205], ["M9", 230.842, 41.805], ["M9", 230.842, 43.405], ["M9", 230.842, 45.005], ["M9", 230.842, 46.605], ["M9", 230.842, 48.205], ["M9", 230.842, 49.805], ["M9", 230.842, 51.405], ["M9", 230.842, 87.005], ["M9", 230.842, 88.605], ["M9", 230.842, 90.205], ["M9", 230.842, 91.805], ["M9", 230.842, 93.405], ["M9", 230.842, 95.005], ["M9", 230.842, 96.605], ["M9", 230.842, 98.205], ["M9", 230.842, 99.805], ["M9", 230.842, 101.405], ["M9", 230.842, 137.005], ["M9", 230.842, 138.805], ["M9", 230.842, 140.605], ["M9", 230.842, 142.405], ["M9", 230.842, 144.205], ["M9", 230.842, 146.005], ["M9", 230.842, 147.805], ["M9", 230.842, 149.605], ["M9", 230.842, 151.405], ["M9", 230.842, 187.005], ["M9", 230.842, 188.805], ["M9", 230.842, 190.605], ["M9", 230.842, 192.405], ["M9", 230.842, 194.205], ["M9", 230.842, 196.005], ["M9", 230.842, 197.805], ["M9", 230.842, 199.605], ["M9", 230.842, 201.405], ["M9", 272.827, 37.005], ["M9", 272.827, 38.605], ["M9", 272.827, 40.205], ["M9", 272.827, 41.805], ["M9", 272.827, 43.405], ["M9", 272.827, 45.005], ["M9", 272.827, 46.605], ["M9", 272.827, 48.205], ["M9", 272.827, 49.805], ["M9", 272.827, 51.405], ["M9", 272.827, 87.005], ["M9", 272.827, 88.605], ["M9", 272.827, 90.205], ["M9", 272.827, 91.805], ["M9", 272.827, 93.405], ["M9", 272.827, 95.005], ["M9", 272.827, 96.605], ["M9", 272.827, 98.205], ["M9", 272.827, 99.805], ["M9", 272.827, 101.405], ["M9", 272.827, 137.005], ["M9", 272.827, 138.805], ["M9", 272.827, 140.605], ["M9", 272.827, 142.405], ["M9", 272.827, 144.205], ["M9", 272.827, 146.005], ["M9", 272.827, 147.805], ["M9", 272.827, 149.605], ["M9", 272.827, 151.405], ["M9", 272.827, 187.005], ["M9", 272.827, 188.805], ["M9", 272.827, 190.605], ["M9", 272.827, 192.405], ["M9", 272.827, 194.205], ["M9", 272.827, 196.005], ["M9", 272.827, 197.805], ["M9", 272.827, 199.605], ["M9", 272.827, 201.405], ["M9", 279.604, 37.005], ["M9", 279.604, 38.605], ["M9", 279.604, 40.205], ["M9", 279.604, 41.805], ["M9", 279.604, 43.405], ["M9", 279.604, 45.005], ["M9", 279.604, 46.605], ["M9", 279.604, 48.205], ["M9", 279.604, 49.805], ["M9", 279.604, 51.405], ["M9", 279.604, 87.005], ["M9", 279.604, 88.605], ["M9", 279.604, 90.205], ["M9", 279.604, 91.805], ["M9", 279.604, 93.405], ["M9", 279.604, 95.005], ["M9", 279.604, 96.605], ["M9", 279.604, 98.205], ["M9", 279.604, 99.805], ["M9", 279.604, 101.405], ["M9", 279.604, 137.005], ["M9", 279.604, 138.805], ["M9", 279.604, 140.605], ["M9", 279.604, 142.405], ["M9", 279.604, 144.205], ["M9", 279.604, 146.005], ["M9", 279.604, 147.805], ["M9", 279.604, 149.605], ["M9", 279.604, 151.405], ["M9", 279.604, 187.005], ["M9", 279.604, 188.805], ["M9", 279.604, 190.605], ["M9", 279.604, 192.405], ["M9", 279.604, 194.205], ["M9", 279.604, 196.005], ["M9", 279.604, 197.805], ["M9", 279.604, 199.605], ["M9", 279.604, 201.405], ["M9", 321.589, 37.005], ["M9", 321.589, 38.605], ["M9", 321.589, 40.205], ["M9", 321.589, 41.805], ["M9", 321.589, 43.405], ["M9", 321.589, 45.005], ["M9", 321.589, 46.605], ["M9", 321.589, 48.205], ["M9", 321.589, 49.805], ["M9", 321.589, 51.405], ["M9", 321.589, 87.005], ["M9", 321.589, 88.605], ["M9", 321.589, 90.205], ["M9", 321.589, 91.805], ["M9", 321.589, 93.405], ["M9", 321.589, 95.005], ["M9", 321.589, 96.605], ["M9", 321.589, 98.205], ["M9", 321.589, 99.805], ["M9", 321.589, 101.405], ["M9", 321.589, 137.005], ["M9", 321.589, 138.805], ["M9", 321.589, 140.605], ["M9", 321.589, 142.405], ["M9", 321.589, 144.205], ["M9", 321.589, 146.005], ["M9", 321.589, 147.805], ["M9", 321.589, 149.605], ["M9", 321.589, 151.405], ["M9", 321.589, 187.005], ["M9", 321.589, 188.805], ["M9", 321.589, 190.605], ["M9", 321.589, 192.405], ["M9", 321.589, 194.205], ["M9", 321.589, 196.005], ["M9", 321.589, 197.805], ["M9", 321.589, 199.605], ["M9", 321.589, 201.405], ["M9", 328.366, 37.005], ["M9", 328.366, 38.605], ["M9", 328.366, 40.205], ["M9", 328.366, 41.805], ["M9", 328.366, 43.405], ["M9", 328.366, 45.005], ["M9", 328.366, 46.605], ["M9", 328.366, 48.205], ["M9", 328.366, 49.805], ["M9", 328.366, 51.405], ["M9", 328.366, 87.005], ["M9", 328.366, 88.605], ["M9", 328.366, 90.205], ["M9", 328.366, 91.805], ["M9", 328.366, 93.405], ["M9", 328.366, 95.005], ["M9", 328.366, 96.605], ["M9", 328.366, 98.205], ["M9", 328.366, 99.805], ["M9", 328.366, 101.405], ["M9", 328.366, 137.005], ["M9", 328.366, 138.805], ["M9", 328.366, 140.605], ["M9", 328.366, 142.405], ["M9", 328.366, 144.205], ["M9", 328.366, 146.005], ["M9", 328.366, 147.805], ["M9", 328.366, 149.605], ["M9", 328.366, 151.405], ["M9", 328.366, 187.005], ["M9", 328.366, 188.805], ["M9", 328.366, 190.605], ["M9", 328.366, 192.405], ["M9", 328.366, 194.205], ["M9", 328.366, 196.005], ["M9", 328.366, 197.805], ["M9", 328.366, 199.605], ["M9", 328.366, 201.405]]
