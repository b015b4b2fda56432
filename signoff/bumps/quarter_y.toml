# Feed points with both bump grids 0 um east and 12.5 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 36.902, 12.005], ["M9", 36.902, 13.805], ["M9", 36.902, 15.605], ["M9", 36.902, 17.405], ["M9", 36.902, 19.205], ["M9", 36.902, 21.005], ["M9", 36.902, 22.805], ["M9", 36.902, 24.605], ["M9", 36.902, 26.405], ["M9", 36.902, 62.005], ["M9", 36.902, 63.605], ["M9", 36.902, 65.205], ["M9", 36.902, 66.805], ["M9", 36.902, 68.405], ["M9", 36.902, 70.005], ["M9", 36.902, 71.605], ["M9", 36.902, 73.205], ["M9", 36.902, 74.805], ["M9", 36.902, 76.405], ["M9", 36.902, 112.005], ["M9", 36.902, 113.605], ["M9", 36.902, 115.205], ["M9", 36.902, 116.805], ["M9", 36.902, 118.405], ["M9", 36.902, 120.005], ["M9", 36.902, 121.605], ["M9", 36.902, 123.205], ["M9", 36.902, 124.805], ["M9", 36.902, 126.405], ["M9", 36.902, 162.005], ["M9", 36.902, 163.805], ["M9", 36.902, 165.605], ["M9", 36.902, 167.405], ["M9", 36.902, 169.205], ["M9", 36.902, 171.005], ["M9", 36.902, 172.805], ["M9", 36.902, 174.605], ["M9", 36.902, 176.405], ["M9", 36.902, 212.005], ["M9", 36.902, 213.805], ["M9", 36.902, 215.605], ["M9", 36.902, 217.405], ["M9", 36.902, 219.205], ["M9", 36.902, 221.005], ["M9", 36.902, 222.805], ["M9", 36.902, 224.605], ["M9", 36.902, 226.405], ["M9", 44.290, 12.005], ["M9", 44.290, 13.805], ["M9", 44.290, 15.605], ["M9", 44.290, 17.405], ["M9", 44.290, 19.205], ["M9", 44.290, 21.005], ["M9", 44.290, 22.805], ["M9", 44.290, 24.605], ["M9", 44.290, 26.405], ["M9", 44.290, 62.005], ["M9", 44.290, 63.605], ["M9", 44.290, 65.205], ["M9", 44.290, 66.805], ["M9", 44.290, 68.405], ["M9", 44.290, 70.005], ["M9", 44.290, 71.605], ["M9", 44.290, 73.205], ["M9", 44.290, 74.805], ["M9", 44.290, 76.405], ["M9", 44.290, 112.005], ["M9", 44.290, 113.605], ["M9", 44.290, 115.205], ["M9", 44.290, 116.805], ["M9", 44.290, 118.405], ["M9", 44.290, 120.005], ["M9", 44.290, 121.605], ["M9", 44.290, 123.205], ["M9", 44.290, 124.805], ["M9", 44.290, 126.405], ["M9", 44.290, 162.005], ["M9", 44.290, 163.805], ["M9", 44.290, 165.605], ["M9", 44.290, 167.405], ["M9", 44.290, 169.205], ["M9", 44.290, 171.005], ["M9", 44.290, 172.805], ["M9", 44.290, 174.605], ["M9", 44.290, 176.405], ["M9", 44.290, 212.005], ["M9", 44.290, 213.805], ["M9", 44.290, 215.605], ["M9", 44.290, 217.405], ["M9", 44.290, 219.205], ["M9", 44.290, 221.005], ["M9", 44.290, 222.805], ["M9", 44.290, 224.605], ["M9", 44.290, 226.405], ["M9", 85.644, 12.005], ["M9", 85.644, 13.805], ["M9", 85.644, 15.605], ["M9", 85.644, 17.405], ["M9", 85.644, 19.205], ["M9", 85.644, 21.005], ["M9", 85.644, 22.805], ["M9", 85.644, 24.605], ["M9", 85.644, 26.405], ["M9", 85.644, 62.005], ["M9", 85.644, 63.605], ["M9", 85.644, 65.205], ["M9", 85.644, 66.805], ["M9", 85.644, 68.405], ["M9", 85.644, 70.005], ["M9", 85.644, 71.605], ["M9", 85.644, 73.205], ["M9", 85.644, 74.805], ["M9", 85.644, 76.405], ["M9", 85.644, 112.005], ["M9", 85.644, 113.605], ["M9", 85.644, 115.205], ["M9", 85.644, 116.805], ["M9", 85.644, 118.405], ["M9", 85.644, 120.005], ["M9", 85.644, 121.605], ["M9", 85.644, 123.205], ["M9", 85.644, 124.805], ["M9", 85.644, 126.405], ["M9", 85.644, 162.005], ["M9", 85.644, 163.805], ["M9", 85.644, 165.605], ["M9", 85.644, 167.405], ["M9", 85.644, 169.205], ["M9", 85.644, 171.005], ["M9", 85.644, 172.805], ["M9", 85.644, 174.605], ["M9", 85.644, 176.405], ["M9", 85.644, 212.005], ["M9", 85.644, 213.805], ["M9", 85.644, 215.605], ["M9", 85.644, 217.405], ["M9", 85.644, 219.205], ["M9", 85.644, 221.005], ["M9", 85.644, 222.805], ["M9", 85.644, 224.605], ["M9", 85.644, 226.405], ["M9", 93.042, 12.005], ["M9", 93.042, 13.805], ["M9", 93.042, 15.605], ["M9", 93.042, 17.405], ["M9", 93.042, 19.205], ["M9", 93.042, 21.005], ["M9", 93.042, 22.805], ["M9", 93.042, 24.605], ["M9", 93.042, 26.405], ["M9", 93.042, 62.005], ["M9", 93.042, 63.605], ["M9", 93.042, 65.205], ["M9", 93.042, 66.805], ["M9", 93.042, 68.405], ["M9", 93.042, 70.005], ["M9", 93.042, 71.605], ["M9", 93.042, 73.205], ["M9", 93.042, 74.805], ["M9", 93.042, 76.405], ["M9", 93.042, 112.005], ["M9", 93.042, 113.605], ["M9", 93.042, 115.205], ["M9", 93.042, 116.805], ["M9", 93.042, 118.405], ["M9", 93.042, 120.005], ["M9", 93.042, 121.605], ["M9", 93.042, 123.205], ["M9", 93.042, 124.805], ["M9", 93.042, 126.405], ["M9", 93.042, 162.005], ["M9", 93.042, 163.805], ["M9", 93.042, 165.605], ["M9", 93.042, 167.405], ["M9", 93.042, 169.205], ["M9", 93.042, 171.005], ["M9", 93.042, 172.805], ["M9", 93.042, 174.605], ["M9", 93.042, 176.405], ["M9", 93.042, 212.005], ["M9", 93.042, 213.805], ["M9", 93.042, 215.605], ["M9", 93.042, 217.405], ["M9", 93.042, 219.205], ["M9", 93.042, 221.005], ["M9", 93.042, 222.805], ["M9", 93.042, 224.605], ["M9", 93.042, 226.405], ["M9", 97.956, 61.405], ["M9", 97.956, 61.816], ["M9", 97.956, 62.226], ["M9", 97.956, 62.637], ["M9", 97.956, 63.047], ["M9", 97.956, 63.458], ["M9", 97.956, 63.868], ["M9", 97.956, 64.279], ["M9", 97.956, 64.689], ["M9", 97.956, 65.100], ["M9", 97.956, 65.510], ["M9", 97.956, 65.921], ["M9", 97.956, 66.331], ["M9", 97.956, 66.742], ["M9", 97.956, 67.152], ["M9", 97.956, 67.563], ["M9", 97.956, 67.973], ["M9", 97.956, 68.384], ["M9", 97.956, 68.794], ["M9", 97.956, 69.205], ["M9", 97.956, 69.616], ["M9", 97.956, 70.026], ["M9", 97.956, 70.437], ["M9", 97.956, 70.847], ["M9", 97.956, 71.258], ["M9", 97.956, 71.668], ["M9", 97.956, 72.079], ["M9", 97.956, 72.489], ["M9", 97.956, 72.900], ["M9", 97.956, 73.310], ["M9", 97.956, 73.721], ["M9", 97.956, 74.131], ["M9", 97.956, 74.542], ["M9", 97.956, 74.952], ["M9", 97.956, 75.363], ["M9", 97.956, 75.773], ["M9", 97.956, 76.184], ["M9", 97.956, 76.594], ["M9", 97.956, 77.005], ["M9", 97.956, 111.405], ["M9", 97.956, 111.816], ["M9", 97.956, 112.226], ["M9", 97.956, 112.637], ["M9", 97.956, 113.047], ["M9", 97.956, 113.458], ["M9", 97.956, 113.868], ["M9", 97.956, 114.279], ["M9", 97.956, 114.689], ["M9", 97.956, 115.100], ["M9", 97.956, 115.510], ["M9", 97.956, 115.921], ["M9", 97.956, 116.331], ["M9", 97.956, 116.742], ["M9", 97.956, 117.152], ["M9", 97.956, 117.563], ["M9", 97.956, 117.973], ["M9", 97.956, 118.384], ["M9", 97.956, 118.794], ["M9", 97.956, 119.205], ["M9", 97.956, 119.616], ["M9", 97.956, 120.026], ["M9", 97.956, 120.437], ["M9", 97.956, 120.847], ["M9", 97.956, 121.258], ["M9", 97.956, 121.668], ["M9", 97.956, 122.079], ["M9", 97.956, 122.489], ["M9", 97.956, 122.900], ["M9", 97.956, 123.310], ["M9", 97.956, 123.721], ["M9", 97.956, 124.131], ["M9", 97.956, 124.542], ["M9", 97.956, 124.952], ["M9", 97.956, 125.363], ["M9", 97.956, 125.773], ["M9", 97.956, 126.184], ["M9", 97.956, 126.594], ["M9", 97.956, 127.005], ["M9", 97.956, 161.405], ["M9", 97.956, 161.805], ["M9", 97.956, 162.205], ["M9", 97.956, 162.605], ["M9", 97.956, 163.005], ["M9", 97.956, 163.405], ["M9", 97.956, 163.805], ["M9", 97.956, 164.205], ["M9", 97.956, 164.605], ["M9", 97.956, 165.005], ["M9", 97.956, 165.405], ["M9", 97.956, 165.805], ["M9", 97.956, 166.205], ["M9", 97.956, 166.605], ["M9", 97.956, 167.005], ["M9", 97.956, 167.405], ["M9", 97.956, 167.805], ["M9", 97.956, 168.205], ["M9", 97.956, 168.605], ["M9", 97.956, 169.005], ["M9", 97.956, 169.405], ["M9", 97.956, 169.805], ["M9", 97.956, 170.205], ["M9", 97.956, 170.605], ["M9", 97.956, 171.005], ["M9", 97.956, 171.405], ["M9", 97.956, 171.805], ["M9", 97.956, 172.205], ["M9", 97.956, 172.605], ["M9", 97.956, 173.005], ["M9", 97.956, 173.405], ["M9", 97.956, 173.805], ["M9", 97.956, 174.205], ["M9", 97.956, 174.605], ["M9", 97.956, 175.005], ["M9", 97.956, 175.405], ["M9", 97.956, 175.805], ["M9", 97.956, 176.205], ["M9", 97.956, 176.605], ["M9", 97.956, 177.005], ["M9", 133.390, 12.005], ["M9", 133.390, 13.805], ["M9", 133.390, 15.605], ["M9", 133.390, 17.405], ["M9", 133.390, 19.205], ["M9", 133.390, 21.005], ["M9", 133.390, 22.805], ["M9", 133.390, 24.605], ["M9", 133.390, 26.405], ["M9", 133.390, 62.005], ["M9", 133.390, 63.605], ["M9", 133.390, 65.205], ["M9", 133.390, 66.805], ["M9", 133.390, 68.405], ["M9", 133.390, 70.005], ["M9", 133.390, 71.605], ["M9", 133.390, 73.205], ["M9", 133.390, 74.805], ["M9", 133.390, 76.405], ["M9", 133.390, 112.005], ["M9", 133.390, 113.605], ["M9", 133.390, 115.205], ["M9", 133.390, 116.805], ["M9", 133.390, 118.405], ["M9", 133.390, 120.005], ["M9", 133.390, 121.605], ["M9", 133.390, 123.205], ["M9", 133.390, 124.805], ["M9", 133.390, 126.405], ["M9", 133.390, 162.005], ["M9", 133.390, 163.805], ["M9", 133.390, 165.605], ["M9", 133.390, 167.405], ["M9", 133.390, 169.205], ["M9", 133.390, 171.005], ["M9", 133.390, 172.805], ["M9", 133.390, 174.605], ["M9", 133.390, 176.405], ["M9", 133.390, 212.005], ["M9", 133.390, 213.805], ["M9", 133.390, 215.605], ["M9", 133.390, 217.405], ["M9", 133.390, 219.205], ["M9", 133.390, 221.005], ["M9", 133.390, 222.805], ["M9", 133.390, 224.605], ["M9", 133.390, 226.405], ["M9", 144.062, 12.005], ["M9", 144.062, 13.805], ["M9", 144.062, 15.605], ["M9", 144.062, 17.405], ["M9", 144.062, 19.205], ["M9", 144.062, 21.005], ["M9", 144.062, 22.805], ["M9", 144.062, 24.605], ["M9", 144.062, 26.405], ["M9", 144.062, 62.005], ["M9", 144.062, 63.605], ["M9", 144.062, 65.205], ["M9", 144.062, 66.805], ["M9", 144.062, 68.405], ["M9", 144.062, 70.005], ["M9", 144.062, 71.605], ["M9", 144.062, 73.205], ["M9", 144.062, 74.805], ["M9", 144.062, 76.405], ["M9", 144.062, 112.005], ["M9", 144.062, 113.605], ["M9", 144.062, 115.205], ["M9", 144.062, 116.805], ["M9", 144.062, 118.405], ["M9", 144.062, 120.005], ["M9", 144.062, 121.605], ["M9", 144.062, 123.205], ["M9", 144.062, 124.805], ["M9", 144.062, 126.405], ["M9", 144.062, 162.005], ["M9", 144.062, 163.805], ["M9", 144.062, 165.605], ["M9", 144.062, 167.405], ["M9", 144.062, 169.205], ["M9", 144.062, 171.005], ["M9", 144.062, 172.805], ["M9", 144.062, 174.605], ["M9", 144.062, 176.405], ["M9", 144.062, 212.005], ["M9", 144.062, 213.805], ["M9", 144.062, 215.605], ["M9", 144.062, 217.405], ["M9", 144.062, 219.205], ["M9", 144.062, 221.005], ["M9", 144.062, 222.805], ["M9", 144.062, 224.605], ["M9", 144.062, 226.405], ["M9", 184.431, 12.005], ["M9", 184.431, 13.805], ["M9", 184.431, 15.605], ["M9", 184.431, 17.405], ["M9", 184.431, 19.205], ["M9", 184.431, 21.005], ["M9", 184.431, 22.805], ["M9", 184.431, 24.605], ["M9", 184.431, 26.405], ["M9", 184.431, 62.005], ["M9", 184.431, 63.605], ["M9", 184.431, 65.205], ["M9", 184.431, 66.805], ["M9", 184.431, 68.405], ["M9", 184.431, 70.005], ["M9", 184.431, 71.605], ["M9", 184.431, 73.205], ["M9", 184.431, 74.805], ["M9", 184.431, 76.405], ["M9", 184.431, 112.005], ["M9", 184.431, 113.605], ["M9", 184.431, 115.205], ["M9", 184.431, 116.805], ["M9", 184.431, 118.405], ["M9", 184.431, 120.005], ["M9", 184.431, 121.605], ["M9", 184.431, 123.205], ["M9", 184.431, 124.805], ["M9", 184.431, 126.405], ["M9", 184.431, 162.005], ["M9", 184.431, 163.805], ["M9", 184.431, 165.605], ["M9", 184.431, 167.405], ["M9", 184.431, 169.205], ["M9", 184.431, 171.005], ["M9", 184.431, 172.805], ["M9", 184.431, 174.605], ["M9", 184.431, 176.405], ["M9", 184.431, 212.005], ["M9", 184.431, 213.805], ["M9", 184.431, 215.605], ["M9", 184.431, 217.405], ["M9", 184.431, 219.205], ["M9", 184.431, 221.005], ["M9", 184.431, 222.805], ["M9", 184.431, 224.605], ["M9", 184.431, 226.405], ["M9", 195.099, 12.005], ["M9", 195.099, 13.805], ["M9", 195.099, 15.605], ["M9", 195.099, 17.405], ["M9", 195.099, 19.205], ["M9", 195.099, 21.005], ["M9", 195.099, 22.805], ["M9", 195.099, 24.605], ["M9", 195.099, 26.405], ["M9", 195.099, 62.005], ["M9", 195.099, 63.605], ["M9", 195.099, 65.205], ["M9", 195.099, 66.805], ["M9", 195.099, 68.405], ["M9", 195.099, 70.005], ["M9", 195.099, 71.605], ["M9", 195.099, 73.205], ["M9", 195.099, 74.805], ["M9", 195.099, 76.405], ["M9", 195.099, 112.005], ["M9", 195.099, 113.605], ["M9", 195.099, 115.205], ["M9", 195.099, 116.805], ["M9", 195.099, 118.405], ["M9", 195.099, 120.005], ["M9", 195.099, 121.605], ["M9", 195.099, 123.205], ["M9", 195.099, 124.805], ["M9", 195.099, 126.405], ["M9", 195.099, 162.005], ["M9", 195.099, 163.805], ["M9", 195.099, 165.605], ["M9", 195.099, 167.405], ["M9", 195.099, 169.205], ["M9", 195.099, 171.005], ["M9", 195.099, 172.805], ["M9", 195.099, 174.605], ["M9", 195.099, 176.405], ["M9", 195.099, 212.005], ["M9", 195.099, 213.805], ["M9", 195.099, 215.605], ["M9", 195.099, 217.405], ["M9", 195.099, 219.205], ["M9", 195.099, 221.005], ["M9", 195.099, 222.805], ["M9", 195.099, 224.605], ["M9", 195.099, 226.405], ["M9", 235.440, 12.005], ["M9", 235.440, 13.805], ["M9", 235.440, 15.605], ["M9", 235.440, 17.405], ["M9", 235.440, 19.205], ["M9", 235.440, 21.005], ["M9", 235.440, 22.805], ["M9", 235.440, 24.605], ["M9", 235.440, 26.405], ["M9", 235.440, 62.005], ["M9", 235.440, 63.605], ["M9", 235.440, 65.205], ["M9", 235.440, 66.805], ["M9", 235.440, 68.405], ["M9", 235.440, 70.005], ["M9", 235.440, 71.605], ["M9", 235.440, 73.205], ["M9", 235.440, 74.805], ["M9", 235.440, 76.405], ["M9", 235.440, 112.005], ["M9", 235.440, 113.605], ["M9", 235.440, 115.205], ["M9", 235.440, 116.805], ["M9", 235.440, 118.405], ["M9", 235.440, 120.005], ["M9", 235.440, 121.605], ["M9", 235.440, 123.205], ["M9", 235.440, 124.805], ["M9", 235.440, 126.405], ["M9", 235.440, 162.005], ["M9", 235.440, 163.805], ["M9", 235.440, 165.605], ["M9", 235.440, 167.405], ["M9", 235.440, 169.205], ["M9", 235.440, 171.005], ["M9", 235.440, 172.805], ["M9", 235.440, 174.605], ["M9", 235.440, 176.405], ["M9", 235.440, 212.005], ["M9", 235.440, 213.805], ["M9", 235.440, 215.605], ["M9", 235.440, 217.405], ["M9", 235.440, 219.205], ["M9", 235.440, 221.005], ["M9", 235.440, 222.805], ["M9", 235.440, 224.605], ["M9", 235.440, 226.405], ["M9", 240.356, 61.405], ["M9", 240.356, 61.816], ["M9", 240.356, 62.226], ["M9", 240.356, 62.637], ["M9", 240.356, 63.047], ["M9", 240.356, 63.458], ["M9", 240.356, 63.868], ["M9", 240.356, 64.279], ["M9", 240.356, 64.689], ["M9", 240.356, 65.100], ["M9", 240.356, 65.510], ["M9", 240.356, 65.921], ["M9", 240.356, 66.331], ["M9", 240.356, 66.742], ["M9", 240.356, 67.152], ["M9", 240.356, 67.563], ["M9", 240.356, 67.973], ["M9", 240.356, 68.384], ["M9", 240.356, 68.794], ["M9", 240.356, 69.205], ["M9", 240.356, 69.616], ["M9", 240.356, 70.026], ["M9", 240.356, 70.437], ["M9", 240.356, 70.847], ["M9", 240.356, 71.258], ["M9", 240.356, 71.668], ["M9", 240.356, 72.079], ["M9", 240.356, 72.489], ["M9", 240.356, 72.900], ["M9", 240.356, 73.310], ["M9", 240.356, 73.721], ["M9", 240.356, 74.131], ["M9", 240.356, 74.542], ["M9", 240.356, 74.952], ["M9", 240.356, 75.363], ["M9", 240.356, 75.773], ["M9", 240.356, 76.184], ["M9", 240.356, 76.594], ["M9", 240.356, 77.005], ["M9", 240.356, 111.405], ["M9", 240.356, 111.816], ["M9", 240.356, 112.226], ["M9", 240.356, 112.637], ["M9", 240.356, 113.047], ["M9", 240.356, 113.458], ["M9", 240.356, 113.868], ["M9", 240.356, 114.279], ["M9", 240.356, 114.689], ["M9", 240.356, 115.100], ["M9", 240.356, 115.510], ["M9", 240.356, 115.921], ["M9", 240.356, 116.331], ["M9", 240.356, 116.742], ["M9", 240.356, 117.152], ["M9", 240.356, 117.563], ["M9", 240.356, 117.973], ["M9", 240.356, 118.384], ["M9", 240.356, 118.794], ["M9", 240.356, 119.205], ["M9", 240.356, 119.616], ["M9", 240.356, 120.026], ["M9", 240.356, 120.437], ["M9", 240.356, 120.847], ["M9", 240.356, 121.258], ["M9", 240.356, 121.668], ["M9", 240.356, 122.079], ["M9", 240.356, 122.489], ["M9", 240.356, 122.900], ["M9", 240.356, 123.310], ["M9", 240.356, 123.721], ["M9", 240.356, 124.131], ["M9", 240.356, 124.542], ["M9", 240.356, 124.952], ["M9", 240.356, 125.363], ["M9", 240.356, 125.773], ["M9", 240.356, 126.184], ["M9", 240.356, 126.594], ["M9", 240.356, 127.005], ["M9", 240.356, 161.405], ["M9", 240.356, 161.805], ["M9", 240.356, 162.205], ["M9", 240.356, 162.605], ["M9", 240.356, 163.005], ["M9", 240.356, 163.405], ["M9", 240.356, 163.805], ["M9", 240.356, 164.205], ["M9", 240.356, 164.605], ["M9", 240.356, 165.005], ["M9", 240.356, 165.405], ["M9", 240.356, 165.805], ["M9", 240.356, 166.205], ["M9", 240.356, 166.605], ["M9", 240.356, 167.005], ["M9", 240.356, 167.405], ["M9", 240.356, 167.805], ["M9", 240.356, 168.205], ["M9", 240.356, 168.605], ["M9", 240.356, 169.005], ["M9", 240.356, 169.405], ["M9", 240.356, 169.805], ["M9", 240.356, 170.205], ["M9", 240.356, 170.605], ["M9", 240.356, 171.005], ["M9", 240.356, 171.405], ["M9", 240.356, 171.805], ["M9", 240.356, 172.205], ["M9", 240.356, 172.605], ["M9", 240.356, 173.005], ["M9", 240.356, 173.405], ["M9", 240.356, 173.805], ["M9", 240.356, 174.205], ["M9", 240.356, 174.605], ["M9", 240.356, 175.005], ["M9", 240.356, 175.405], ["M9", 240.356, 175.805], ["M9", 240.356, 176.205], ["M9", 240.356, 176.605], ["M9", 240.356, 177.005], ["M9", 242.838, 12.005], ["M9", 242.838, 13.805], ["M9", 242.838, 15.605], ["M9", 242.838, 17.405], ["M9", 242.838, 19.205], ["M9", 242.838, 21.005], ["M9", 242.838, 22.805], ["M9", 242.838, 24.605], ["M9", 242.838, 26.405], ["M9", 242.838, 62.005], ["M9", 242.838, 63.605], ["M9", 242.838, 65.205], ["M9", 242.838, 66.805], ["M9", 242.838, 68.405], ["M9", 242.838, 70.005], ["M9", 242.838, 71.605], ["M9", 242.838, 73.205], ["M9", 242.838, 74.805], ["M9", 242.838, 76.405], ["M9", 242.838, 112.005], ["M9", 242.838, 113.605], ["M9", 242.838, 115.205], ["M9", 242.838, 116.805], ["M9", 242.838, 118.405], ["M9", 242.838, 120.005], ["M9", 242.838, 121.605], ["M9", 242.838, 123.205], ["M9", 242.838, 124.805], ["M9", 242.838, 126.405], ["M9", 242.838, 162.005], ["M9", 242.838, 163.805], ["M9", 242.838, 165.605], ["M9", 242.838, 167.405], ["M9", 242.838, 169.205], ["M9", 242.838, 171.005], ["M9", 242.838, 172.805], ["M9", 242.838, 174.605], ["M9", 242.838, 176.405], ["M9", 242.838, 212.005], ["M9", 242.838, 213.805], ["M9", 242.838, 215.605], ["M9", 242.838, 217.405], ["M9", 242.838, 219.205], ["M9", 242.838, 221.005], ["M9", 242.838, 222.805], ["M9", 242.838, 224.605], ["M9", 242.838, 226.405], ["M9", 284.202, 12.005], ["M9", 284.202, 13.805], ["M9", 284.202, 15.605], ["M9", 284.202, 17.405], ["M9", 284.202, 19.205], ["M9", 284.202, 21.005], ["M9", 284.202, 22.805], ["M9", 284.202, 24.605], ["M9", 284.202, 26.405], ["M9", 284.202, 62.005], ["M9", 284.202, 63.605], ["M9", 284.202, 65.205], ["M9", 284.202, 66.805], ["M9", 284.202, 68.405], ["M9", 284.202, 70.005], ["M9", 284.202, 71.605], ["M9", 284.202, 73.205], ["M9", 284.202, 74.805], ["M9", 284.202, 76.405], ["M9", 284.202, 112.005], ["M9", 284.202, 113.605], ["M9", 284.202, 115.205], ["M9", 284.202, 116.805], ["M9", 284.202, 118.405], ["M9", 284.202, 120.005], ["M9", 284.202, 121.605], ["M9", 284.202, 123.205], ["M9", 284.202, 124.805], ["M9", 284.202, 126.405], ["M9", 284.202, 162.005], ["M9", 284.202, 163.805], ["M9", 284.202, 165.605], ["M9", 284.202, 167.405], ["M9", 284.202, 169.205], ["M9", 284.202, 171.005], ["M9", 284.202, 172.805], ["M9", 284.202, 174.605], ["M9", 284.202, 176.405], ["M9", 284.202, 212.005], ["M9", 284.202, 213.805], ["M9", 284.202, 215.605], ["M9", 284.202, 217.405], ["M9", 284.202, 219.205], ["M9", 284.202, 221.005], ["M9", 284.202, 222.805], ["M9", 284.202, 224.605], ["M9", 284.202, 226.405], ["M9", 289.076, 61.405], ["M9", 289.076, 61.816], ["M9", 289.076, 62.226], ["M9", 289.076, 62.637], ["M9", 289.076, 63.047], ["M9", 289.076, 63.458], ["M9", 289.076, 63.868], ["M9", 289.076, 64.279], ["M9", 289.076, 64.689], ["M9", 289.076, 65.100], ["M9", 289.076, 65.510], ["M9", 289.076, 65.921], ["M9", 289.076, 66.331], ["M9", 289.076, 66.742], ["M9", 289.076, 67.152], ["M9", 289.076, 67.563], ["M9", 289.076, 67.973], ["M9", 289.076, 68.384], ["M9", 289.076, 68.794], ["M9", 289.076, 69.205], ["M9", 289.076, 69.616], ["M9", 289.076, 70.026], ["M9", 289.076, 70.437], ["M9", 289.076, 70.847], ["M9", 289.076, 71.258], ["M9", 289.076, 71.668], ["M9", 289.076, 72.079], ["M9", 289.076, 72.489], ["M9", 289.076, 72.900], ["M9", 289.076, 73.310], ["M9", 289.076, 73.721], ["M9", 289.076, 74.131], ["M9", 289.076, 74.542], ["M9", 289.076, 74.952], ["M9", 289.076, 75.363], ["M9", 289.076, 75.773], ["M9", 289.076, 76.184], ["M9", 289.076, 76.594], ["M9", 289.076, 77.005], ["M9", 289.076, 111.405], ["M9", 289.076, 111.816], ["M9", 289.076, 112.226], ["M9", 289.076, 112.637], ["M9", 289.076, 113.047], ["M9", 289.076, 113.458], ["M9", 289.076, 113.868], ["M9", 289.076, 114.279], ["M9", 289.076, 114.689], ["M9", 289.076, 115.100], ["M9", 289.076, 115.510], ["M9", 289.076, 115.921], ["M9", 289.076, 116.331], ["M9", 289.076, 116.742], ["M9", 289.076, 117.152], ["M9", 289.076, 117.563], ["M9", 289.076, 117.973], ["M9", 289.076, 118.384], ["M9", 289.076, 118.794], ["M9", 289.076, 119.205], ["M9", 289.076, 119.616], ["M9", 289.076, 120.026], ["M9", 289.076, 120.437], ["M9", 289.076, 120.847], ["M9", 289.076, 121.258], ["M9", 289.076, 121.668], ["M9", 289.076, 122.079], ["M9", 289.076, 122.489], ["M9", 289.076, 122.900], ["M9", 289.076, 123.310], ["M9", 289.076, 123.721], ["M9", 289.076, 124.131], ["M9", 289.076, 124.542], ["M9", 289.076, 124.952], ["M9", 289.076, 125.363], ["M9", 289.076, 125.773], ["M9", 289.076, 126.184], ["M9", 289.076, 126.594], ["M9", 289.076, 127.005], ["M9", 289.076, 161.405], ["M9", 289.076, 161.805], ["M9", 289.076, 162.205], ["M9", 289.076, 162.605], ["M9", 289.076, 163.005], ["M9", 289.076, 163.405], ["M9", 289.076, 163.805], ["M9", 289.076, 164.205], ["M9", 289.076, 164.605], ["M9", 289.076, 165.005], ["M9", 289.076, 165.405], ["M9", 289.076, 165.805], ["M9", 289.076, 166.205], ["M9", 289.076, 166.605], ["M9", 289.076, 167.005], ["M9", 289.076, 167.405], ["M9", 289.076, 167.805], ["M9", 289.076, 168.205], ["M9", 289.076, 168.605], ["M9", 289.076, 169.005], ["M9", 289.076, 169.405], ["M9", 289.076, 169.805], ["M9", 289.076, 170.205], ["M9", 289.076, 170.605], ["M9", 289.076, 171.005], ["M9", 289.076, 171.405], ["M9", 289.076, 171.805], ["M9", 289.076, 172.205], ["M9", 289.076, 172.605], ["M9", 289.076, 173.005], ["M9", 289.076, 173.405], ["M9", 289.076, 173.805], ["M9", 289.076, 174.205], ["M9", 289.076, 174.605], ["M9", 289.076, 175.005], ["M9", 289.076, 175.405], ["M9", 289.076, 175.805], ["M9", 289.076, 176.205], ["M9", 289.076, 176.605], ["M9", 289.076, 177.005], ["M9", 291.600, 12.005], ["M9", 291.600, 13.805], ["M9", 291.600, 15.605], ["M9", 291.600, 17.405], ["M9", 291.600, 19.205], ["M9", 291.600, 21.005], ["M9", 291.600, 22.805], ["M9", 291.600, 24.605], ["M9", 291.600, 26.405], ["M9", 291.600, 62.005], ["M9", 291.600, 63.605], ["M9", 291.600, 65.205], ["M9", 291.600, 66.805], ["M9", 291.600, 68.405], ["M9", 291.600, 70.005], ["M9", 291.600, 71.605], ["M9", 291.600, 73.205], ["M9", 291.600, 74.805], ["M9", 291.600, 76.405], ["M9", 291.600, 112.005], ["M9", 291.600, 113.605], ["M9", 291.600, 115.205], ["M9", 291.600, 116.805], ["M9", 291.600, 118.405], ["M9", 291.600, 120.005], ["M9", 291.600, 121.605], ["M9", 291.600, 123.205], ["M9", 291.600, 124.805], ["M9", 291.600, 126.405], ["M9", 291.600, 162.005], ["M9", 291.600, 163.805], ["M9", 291.600, 165.605], ["M9", 291.600, 167.405], ["M9", 291.600, 169.205], ["M9", 291.600, 171.005], ["M9", 291.600, 172.805], ["M9", 291.600, 174.605], ["M9", 291.600, 176.405], ["M9", 291.600, 212.005], ["M9", 291.600, 213.805], ["M9", 291.600, 215.605], ["M9", 291.600, 217.405], ["M9", 291.600, 219.205], ["M9", 291.600, 221.005], ["M9", 291.600, 222.805], ["M9", 291.600, 224.605], ["M9", 291.600, 226.405], ["M9", 334.456, 12.005], ["M9", 334.456, 13.805], ["M9", 334.456, 15.605], ["M9", 334.456, 17.405], ["M9", 334.456, 19.205], ["M9", 334.456, 21.005], ["M9", 334.456, 22.805], ["M9", 334.456, 24.605], ["M9", 334.456, 26.405], ["M9", 334.456, 62.005], ["M9", 334.456, 63.605], ["M9", 334.456, 65.205], ["M9", 334.456, 66.805], ["M9", 334.456, 68.405], ["M9", 334.456, 70.005], ["M9", 334.456, 71.605], ["M9", 334.456, 73.205], ["M9", 334.456, 74.805], ["M9", 334.456, 76.405], ["M9", 334.456, 112.005], ["M9", 334.456, 113.605], ["M9", 334.456, 115.205], ["M9", 334.456, 116.805], ["M9", 334.456, 118.405], ["M9", 334.456, 120.005], ["M9", 334.456, 121.605], ["M9", 334.456, 123.205], ["M9", 334.456, 124.805], ["M9", 334.456, 126.405], ["M9", 334.456, 162.005], ["M9", 334.456, 163.805], ["M9", 334.456, 165.605], ["M9", 334.456, 167.405], ["M9", 334.456, 169.205], ["M9", 334.456, 171.005], ["M9", 334.456, 172.805], ["M9", 334.456, 174.605], ["M9", 334.456, 176.405], ["M9", 334.456, 212.005], ["M9", 334.456, 213.805], ["M9", 334.456, 215.605], ["M9", 334.456, 217.405], ["M9", 334.456, 219.205], ["M9", 334.456, 221.005], ["M9", 334.456, 222.805], ["M9", 334.456, 224.605], ["M9", 334.456, 226.405], ["M9", 345.458, 12.005], ["M9", 345.458, 13.805], ["M9", 345.458, 15.605], ["M9", 345.458, 17.405], ["M9", 345.458, 19.205], ["M9", 345.458, 21.005], ["M9", 345.458, 22.805], ["M9", 345.458, 24.605], ["M9", 345.458, 26.405], ["M9", 345.458, 62.005], ["M9", 345.458, 63.605], ["M9", 345.458, 65.205], ["M9", 345.458, 66.805], ["M9", 345.458, 68.405], ["M9", 345.458, 70.005], ["M9", 345.458, 71.605], ["M9", 345.458, 73.205], ["M9", 345.458, 74.805], ["M9", 345.458, 76.405], ["M9", 345.458, 112.005], ["M9", 345.458, 113.605], ["M9", 345.458, 115.205], ["M9", 345.458, 116.805], ["M9", 345.458, 118.405], ["M9", 345.458, 120.005], ["M9", 345.458, 121.605], ["M9", 345.458, 123.205], ["M9", 345.458, 124.805], ["M9", 345.458, 126.405], ["M9", 345.458, 162.005], ["M9", 345.458, 163.805], ["M9", 345.458, 165.605], ["M9", 345.458, 167.405], ["M9", 345.458, 169.205], ["M9", 345.458, 171.005], ["M9", 345.458, 172.805], ["M9", 345.458, 174.605], ["M9", 345.458, 176.405], ["M9", 345.458, 212.005], ["M9", 345.458, 213.805], ["M9", 345.458, 215.605], ["M9", 345.458, 217.405], ["M9", 345.458, 219.205], ["M9", 345.458, 221.005], ["M9", 345.458, 222.805], ["M9", 345.458, 224.605], ["M9", 345.458, 226.405]]
sources.VSS = [["M9", 7.760, 37.005], ["M9", 7.760, 38.605], ["M9", 7.760, 40.205], ["M9", 7.760, 41.805], ["M9", 7.760, 43.405], ["M9", 7.760, 45.005], ["M9", 7.760, 46.605], ["M9", 7.760, 48.205], ["M9", 7.760, 49.805], ["M9", 7.760, 51.405], ["M9", 7.760, 87.005], ["M9", 7.760, 88.605], ["M9", 7.760, 90.205], ["M9", 7.760, 91.805], ["M9", 7.760, 93.405], ["M9", 7.760, 95.005], ["M9", 7.760, 96.605], ["M9", 7.760, 98.205], ["M9", 7.760, 99.805], ["M9", 7.760, 101.405], ["M9", 7.760, 137.005], ["M9", 7.760, 138.805], ["M9", 7.760, 140.605], ["M9", 7.760, 142.405], ["M9", 7.760, 144.205], ["M9", 7.760, 146.005], ["M9", 7.760, 147.805], ["M9", 7.760, 149.605], ["M9", 7.760, 151.405], ["M9", 7.760, 187.005], ["M9", 7.760, 188.805], ["M9", 7.760, 190.605], ["M9", 7.760, 192.405], ["M9", 7.760, 194.205], ["M9", 7.760, 196.005], ["M9", 7.760, 197.805], ["M9", 7.760, 199.605], ["M9", 7.760, 201.405], ["M9", 17.760, 37.005], ["M9", 17.760, 38.605], ["M9", 17.760, 40.205], ["M9", 17.760, 41.805], ["M9", 17.760, 43.405], ["M9", 17.760, 45.005], ["M9", 17.760, 46.605], ["M9", 17.760, 48.205], ["M9", 17.760, 49.805], ["M9", 17.760, 51.405], ["M9", 17.760, 87.005], ["M9", 17.760, 88.605], ["M9", 17.760, 90.205], ["M9", 17.760, 91.805], ["M9", 17.760, 93.405], ["M9", 17.760, 95.005], ["M9", 17.760, 96.605], ["M9", 17.760, 98.205], ["M9", 17.760, 99.805], ["M9", 17.760, 101.405], ["M9", 17.760, 137.005], ["M9", 17.760, 138.805], ["M9", 17.760, 140.605], ["M9", 17.760, 142.405], ["M9", 17.760, 144.205], ["M9", 17.760, 146.005], ["M9", 17.760, 147.805], ["M9", 17.760, 149.605], ["M9", 17.760, 151.405], ["M9", 17.760, 187.005], ["M9", 17.760, 188.805], ["M9", 17.760, 190.605], ["M9", 17.760, 192.405], ["M9", 17.760, 194.205], ["M9", 17.760, 196.005], ["M9", 17.760, 197.805], ["M9", 17.760, 199.605], ["M9", 17.760, 201.405], ["M9", 61.255, 37.005], ["M9", 61.255, 38.605], ["M9", 61.255, 40.205], ["M9", 61.255, 41.805], ["M9", 61.255, 43.405], ["M9", 61.255, 45.005], ["M9", 61.255, 46.605], ["M9", 61.255, 48.205], ["M9", 61.255, 49.805], ["M9", 61.255, 51.405], ["M9", 61.255, 87.005], ["M9", 61.255, 88.605], ["M9", 61.255, 90.205], ["M9", 61.255, 91.805], ["M9", 61.255, 93.405], ["M9", 61.255, 95.005], ["M9", 61.255, 96.605], ["M9", 61.255, 98.205], ["M9", 61.255, 99.805], ["M9", 61.255, 101.405], ["M9", 61.255, 137.005], ["M9", 61.255, 138.805], ["M9", 61.255, 140.605], ["M9", 61.255, 142.405], ["M9", 61.255, 144.205], ["M9", 61.255, 146.005], ["M9", 61.255, 147.805], ["M9", 61.255, 149.605], ["M9", 61.255, 151.405], ["M9", 61.255, 187.005], ["M9", 61.255, 188.805], ["M9", 61.255, 190.605], ["M9", 61.255, 192.405], ["M9", 61.255, 194.205], ["M9", 61.255, 196.005], ["M9", 61.255, 197.805], ["M9", 61.255, 199.605], ["M9", 61.255, 201.405], ["M9", 68.032, 37.005], ["M9", 68.032, 38.605], ["M9", 68.032, 40.205], ["M9", 68.032, 41.805], ["M9", 68.032, 43.405], ["M9", 68.032, 45.005], ["M9", 68.032, 46.605], ["M9", 68.032, 48.205], ["M9", 68.032, 49.805], ["M9", 68.032, 51.405], ["M9", 68.032, 87.005], ["M9", 68.032, 88.605], ["M9", 68.032, 90.205], ["M9", 68.032, 91.805], ["M9", 68.032, 93.405], ["M9", 68.032, 95.005], ["M9", 68.032, 96.605], ["M9", 68.032, 98.205], ["M9", 68.032, 99.805], ["M9", 68.032, 101.405], ["M9", 68.032, 137.005], ["M9", 68.032, 138.805], ["M9", 68.032, 140.605], ["M9", 68.032, 142.405], ["M9", 68.032, 144.205], ["M9", 68.032, 146.005], ["M9", 68.032, 147.805], ["M9", 68.032, 149.605], ["M9", 68.032, 151.405], ["M9", 68.032, 187.005], ["M9", 68.032, 188.805], ["M9", 68.032, 190.605], ["M9", 68.032, 192.405], ["M9", 68.032, 194.205], ["M9", 68.032, 196.005], ["M9", 68.032, 197.805], ["M9", 68.032, 199.605], ["M9", 68.032, 201.405], ["M9", 110.017, 37.005], ["M9", 110.017, 38.605], ["M9", 110.017, 40.205], ["M9", 110.017, 41.805], ["M9", 110.017, 43.405], ["M9", 110.017, 45.005], ["M9", 110.017, 46.605], ["M9", 110.017, 48.205], ["M9", 110.017, 49.805], ["M9", 110.017, 51.405], ["M9", 110.017, 87.005], ["M9", 110.017, 88.605], ["M9", 110.017, 90.205], ["M9", 110.017, 91.805], ["M9", 110.017, 93.405], ["M9", 110.017, 95.005], ["M9", 110.017, 96.605], ["M9", 110.017, 98.205], ["M9", 110.017, 99.805], ["M9", 110.017, 101.405], ["M9", 110.017, 137.005], ["M9", 110.017, 138.805], ["M9", 110.017, 140.605], ["M9", 110.017, 142.405], ["M9", 110.017, 144.205], ["M9", 110.017, 146.005], ["M9", 110.017, 147.805], ["M9", 110.017, 149.605], ["M9", 110.017, 151.405], ["M9", 110.017, 187.005], ["M9", 110.017, 188.805], ["M9", 110.017, 190.605], ["M9", 110.017, 192.405], ["M9", 110.017, 194.205], ["M9", 110.017, 196.005], ["M9", 110.017, 197.805], ["M9", 110.017, 199.605], ["M9", 110.017, 201.405], ["M9", 116.794, 37.005], ["M9", 116.794, 38.605], ["M9", 116.794, 40.205], ["M9", 116.794, 41.805], ["M9", 116.794, 43.405], ["M9", 116.794, 45.005], ["M9", 116.794, 46.605], ["M9", 116.794, 48.205], ["M9", 116.794, 49.805], ["M9", 116.794, 51.405], ["M9", 116.794, 87.005], ["M9", 116.794, 88.605], ["M9", 116.794, 90.205], ["M9", 116.794, 91.805], ["M9", 116.794, 93.405], ["M9", 116.794, 95.005], ["M9", 116.794, 96.605], ["M9", 116.794, 98.205], ["M9", 116.794, 99.805], ["M9", 116.794, 101.405], ["M9", 116.794, 137.005], ["M9", 116.794, 138.805], ["M9", 116.794, 140.605], ["M9", 116.794, 142.405], ["M9", 116.794, 144.205], ["M9", 116.794, 146.005], ["M9", 116.794, 147.805], ["M9", 116.794, 149.605], ["M9", 116.794, 151.405], ["M9", 116.794, 187.005], ["M9", 116.794, 188.805], ["M9", 116.794, 190.605], ["M9", 116.794, 192.405], ["M9", 116.794, 194.205], ["M9", 116.794, 196.005], ["M9", 116.794, 197.805], ["M9", 116.794, 199.605], ["M9", 116.794, 201.405], ["M9", 157.534, 37.005], ["M9", 157.534, 38.605], ["M9", 157.534, 40.205], ["M9", 157.534, 41.805], ["M9", 157.534, 43.405], ["M9", 157.534, 45.005], ["M9", 157.534, 46.605], ["M9", 157.534, 48.205], ["M9", 157.534, 49.805], ["M9", 157.534, 51.405], ["M9", 157.534, 87.005], ["M9", 157.534, 88.605], ["M9", 157.534, 90.205], ["M9", 157.534, 91.805], ["M9", 157.534, 93.405], ["M9", 157.534, 95.005], ["M9", 157.534, 96.605], ["M9", 157.534, 98.205], ["M9", 157.534, 99.805], ["M9", 157.534, 101.405], ["M9", 157.534, 137.005], ["M9", 157.534, 138.805], ["M9", 157.534, 140.605], ["M9", 157.534, 142.405], ["M9", 157.534, 144.205], ["M9", 157.534, 146.005], ["M9", 157.534, 147.805], ["M9", 157.534, 149.605], ["M9", 157.534, 151.405], ["M9", 157.534, 187.005], ["M9", 157.534, 188.805], ["M9", 157.534, 190.605], ["M9", 157.534, 192.405], ["M9", 157.534, 194.205], ["M9", 157.534, 196.005], ["M9", 157.534, 197.805], ["M9", 157.534, 199.605], ["M9", 157.534, 201.405], ["M9", 164.250, 37.005], ["M9", 164.250, 38.605], ["M9", 164.250, 40.205], ["M9", 164.250, 41.805], ["M9", 164.250, 43.405], ["M9", 164.250, 45.005], ["M9", 164.250, 46.605], ["M9", 164.250, 48.205], ["M9", 164.250, 49.805], ["M9", 164.250, 51.405], ["M9", 164.250, 87.005], ["M9", 164.250, 88.605], ["M9", 164.250, 90.205], ["M9", 164.250, 91.805], ["M9", 164.250, 93.405], ["M9", 164.250, 95.005], ["M9", 164.250, 96.605], ["M9", 164.250, 98.205], ["M9", 164.250, 99.805], ["M9", 164.250, 101.405], ["M9", 164.250, 137.005], ["M9", 164.250, 138.805], ["M9", 164.250, 140.605], ["M9", 164.250, 142.405], ["M9", 164.250, 144.205], ["M9", 164.250, 146.005], ["M9", 164.250, 147.805], ["M9", 164.250, 149.605], ["M9", 164.250, 151.405], ["M9", 164.250, 187.005], ["M9", 164.250, 188.805], ["M9", 164.250, 190.605], ["M9", 164.250, 192.405], ["M9", 164.250, 194.205], ["M9", 164.250, 196.005], ["M9", 164.250, 197.805], ["M9", 164.250, 199.605], ["M9", 164.250, 201.405], ["M9", 169.850, 37.005], ["M9", 169.850, 38.605], ["M9", 169.850, 40.205], ["M9", 169.850, 41.805], ["M9", 169.850, 43.405], ["M9", 169.850, 45.005], ["M9", 169.850, 46.605], ["M9", 169.850, 48.205], ["M9", 169.850, 49.805], ["M9", 169.850, 51.405], ["M9", 169.850, 87.005], ["M9", 169.850, 88.605], ["M9", 169.850, 90.205], ["M9", 169.850, 91.805], ["M9", 169.850, 93.405], ["M9", 169.850, 95.005], ["M9", 169.850, 96.605], ["M9", 169.850, 98.205], ["M9", 169.850, 99.805], ["M9", 169.850, 101.405], ["M9", 169.850, 137.005], ["M9", 169.850, 138.805], ["M9", 169.850, 140.605], ["M9", 169.850, 142.405], ["M9", 169.850, 144.205], ["M9", 169.850, 146.005], ["M9", 169.850, 147.805], ["M9", 169.850, 149.605], ["M9", 169.850, 151.405], ["M9", 169.850, 187.005], ["M9", 169.850, 188.805], ["M9", 169.850, 190.605], ["M9", 169.850, 192.405], ["M9", 169.850, 194.205], ["M9", 169.850, 196.005], ["M9", 169.850, 197.805], ["M9", 169.850, 199.605], ["M9", 169.850, 201.405], ["M9", 208.566, 37.005], ["M9", 208.566, 38.605], ["M9", 208.566, 40.205], ["M9", 208.566, 41.805], ["M9", 208.566, 43.405], ["M9", 208.566, 45.005], ["M9", 208.566, 46.605], ["M9", 208.566, 48.205], ["M9", 208.566, 49.805], ["M9", 208.566, 51.405], ["M9", 208.566, 87.005], ["M9", 208.566, 88.605], ["M9", 208.566, 90.205], ["M9", 208.566, 91.805], ["M9", 208.566, 93.405], ["M9", 208.566, 95.005], ["M9", 208.566, 96.605], ["M9", 208.566, 98.205], ["M9", 208.566, 99.805], ["M9", 208.566, 101.405], ["M9", 208.566, 137.005], ["M9", 208.566, 138.805], ["M9", 208.566, 140.605], ["M9", 208.566, 142.405], ["M9", 208.566, 144.205], ["M9", 208.566, 146.005], ["M9", 208.566, 147.805], ["M9", 208.566, 149.605], ["M9", 208.566, 151.405], ["M9", 208.566, 187.005], ["M9", 208.566, 188.805], ["M9", 208.566, 190.605], ["M9", 208.566, 192.405], ["M9", 208.566, 194.205], ["M9", 208.566, 196.005], ["M9", 208.566, 197.805], ["M9", 208.566, 199.605], ["M9", 208.566, 201.405], ["M9", 217.288, 37.005], ["M9", 217.288, 38.605], ["M9", 217.288, 40.205], ["M9", 217.288, 41.805], ["M9", 217.288, 43.405], ["M9", 217.288, 45.005], ["M9", 217.288, 46.605], ["M9", 217.288, 48.205], ["M9", 217.288, 49.805], ["M9", 217.288, 51.405], ["M9", 217.288, 87.005], ["M9", 217.288, 88.605], ["M9", 217.288, 90.205], ["M9", 217.288, 91.805], ["M9", 217.288, 93.405], ["M9", 217.288, 95.005], ["M9", 217.288, 96.605], ["M9", 217.288, 98.205], ["M9", 217.288, 99.805], ["M9", 217.288, 101.405], ["M9", 217.288, 137.005], ["M9", 217.288, 138.805], ["M9", 217.288, 140.605], ["M9", 217.288, 142.405], ["M9", 217.288, 144.205], ["M9", 217.288, 146.005], ["M9", 217.288, 147.805], ["M9", 217.288, 149.605], ["M9", 217.288, 151.405], ["M9", 217.288, 187.005], ["M9", 217.288, 188.805], ["M9", 217.288, 190.605], ["M9", 217.288, 192.405], ["M9", 217.288, 194.205], ["M9", 217.288, 196.005], ["M9", 217.288, 197.805], ["M9", 217.288, 199.605], ["M9", 217.288, 201.405], ["M9", 259.192, 37.005], ["M9", 259.192, 38.605], ["M9", 259.192, 40.205], ["M9", 259.192, 41.805], ["M9", 259.192, 43.405], ["M9", 259.192, 45.005], ["M9", 259.192, 46.605], ["M9", 259.192, 48.205], ["M9", 259.192, 49.805], ["M9", 259.192, 51.405], ["M9", 259.192, 87.005], ["M9", 259.192, 88.605], ["M9", 259.192, 90.205], ["M9", 259.192, 91.805], ["M9", 259.192, 93.405], ["M9", 259.192, 95.005], ["M9", 259.192, 96.605], ["M9", 259.192, 98.205], ["M9", 259.192, 99.805], ["M9", 259.192, 101.405], ["M9", 259.192, 137.005], ["M9", 259.192, 138.805], ["M9", 259.192, 140.605], ["M9", 259.192, 142.405], ["M9", 259.192, 144.205], ["M9", 259.192, 146.005], ["M9", 259.192, 147.805], ["M9", 259.192, 149.605], ["M9", 259.192, 151.405], ["M9", 259.192, 187.005], ["M9", 259.192, 188.805], ["M9", 259.192, 190.605], ["M9", 259.192, 192.405], ["M9", 259.192, 194.205], ["M9", 259.192, 196.005], ["M9", 259.192, 197.805], ["M9", 259.192, 199.605], ["M9", 259.192, 201.405], ["M9", 266.050, 37.005], ["M9", 266.050, 38.605], ["M9", 266.050, 40.205], ["M9", 266.050, 41.805], ["M9", 266.050, 43.405], ["M9", 266.050, 45.005], ["M9", 266.050, 46.605], ["M9", 266.050, 48.205], ["M9", 266.050, 49.805], ["M9", 266.050, 51.405], ["M9", 266.050, 87.005], ["M9", 266.050, 88.605], ["M9", 266.050, 90.205], ["M9", 266.050, 91.805], ["M9", 266.050, 93.405], ["M9", 266.050, 95.005], ["M9", 266.050, 96.605], ["M9", 266.050, 98.205], ["M9", 266.050, 99.805], ["M9", 266.050, 101.405], ["M9", 266.050, 137.005], ["M9", 266.050, 138.805], ["M9", 266.050, 140.605], ["M9", 266.050, 142.405], ["M9", 266.050, 144.205], ["M9", 266.050, 146.005], ["M9", 266.050, 147.805], ["M9", 266.050, 149.605], ["M9", 266.050, 151.405], ["M9", 266.050, 187.005], ["M9", 266.050, 188.805], ["M9", 266.050, 190.605], ["M9", 266.050, 192.405], ["M9", 266.050, 194.205], ["M9", 266.050, 196.005], ["M9", 266.050, 197.805], ["M9", 266.050, 199.605], ["M9", 266.050, 201.405], ["M9", 272.827, 37.005], ["M9", 272.827, 38.605], ["M9", 272.827, 40.205], ["M9", 272.827, 41.805], ["M9", 272.827, 43.405], ["M9", 272.827, 45.005], ["M9", 272.827, 46.605], ["M9", 272.827, 48.205], ["M9", 272.827, 49.805], ["M9", 272.827, 51.405], ["M9", 272.827, 87.005], ["M9", 272.827, 88.605], ["M9", 272.827, 90.205], ["M9", 272.827, 91.805], ["M9", 272.827, 93.405], ["M9", 272.827, 95.005], ["M9", 272.827, 96.605], ["M9", 272.827, 98.205], ["M9", 272.827, 99.805], ["M9", 272.827, 101.405], ["M9", 272.827, 137.005], ["M9", 272.827, 138.805], ["M9", 272.827, 140.605], ["M9", 272.827, 142.405], ["M9", 272.827, 144.205], ["M9", 272.827, 146.005], ["M9", 272.827, 147.805], ["M9", 272.827, 149.605], ["M9", 272.827, 151.405], ["M9", 272.827, 187.005], ["M9", 272.827, 188.805], ["M9", 272.827, 190.605], ["M9", 272.827, 192.405], ["M9", 272.827, 194.205], ["M9", 272.827, 196.005], ["M9", 272.827, 197.805], ["M9", 272.827, 199.605], ["M9", 272.827, 201.405], ["M9", 307.954, 37.005], ["M9", 307.954, 38.605], ["M9", 307.954, 40.205], ["M9", 307.954, 41.805], ["M9", 307.954, 43.405], ["M9", 307.954, 45.005], ["M9", 307.954, 46.605], ["M9", 307.954, 48.205], ["M9", 307.954, 49.805], ["M9", 307.954, 51.405], ["M9", 307.954, 87.005], ["M9", 307.954, 88.605], ["M9", 307.954, 90.205], ["M9", 307.954, 91.805], ["M9", 307.954, 93.405], ["M9", 307.954, 95.005], ["M9", 307.954, 96.605], ["M9", 307.954, 98.205], ["M9", 307.954, 99.805], ["M9", 307.954, 101.405], ["M9", 307.954, 137.005], ["M9", 307.954, 138.805], ["M9", 307.954, 140.605], ["M9", 307.954, 142.405], ["M9", 307.954, 144.205], ["M9", 307.954, 146.005], ["M9", 307.954, 147.805], ["M9", 307.954, 149.605], ["M9", 307.954, 151.405], ["M9", 307.954, 187.005], ["M9", 307.954, 188.805], ["M9", 307.954, 190.605], ["M9", 307.954, 192.405], ["M9", 307.954, 194.205], ["M9", 307.954, 196.005], ["M9", 307.954, 197.805], ["M9", 307.954, 199.605], ["M9", 307.954, 201.405], ["M9", 314.812, 37.005], ["M9", 314.812, 38.605], ["M9", 314.812, 40.205], ["M9", 314.812, 41.805], ["M9", 314.812, 43.405], ["M9", 314.812, 45.005], ["M9", 314.812, 46.605], ["M9", 314.812, 48.205], ["M9", 314.812, 49.805], ["M9", 314.812, 51.405], ["M9", 314.812, 87.005], ["M9", 314.812, 88.605], ["M9", 314.812, 90.205], ["M9", 314.812, 91.805], ["M9", 314.812, 93.405], ["M9", 314.812, 95.005], ["M9", 314.812, 96.605], ["M9", 314.812, 98.205], ["M9", 314.812, 99.805], ["M9", 314.812, 101.405], ["M9", 314.812, 137.005], ["M9", 314.812, 138.805], ["M9", 314.812, 140.605], ["M9", 314.812, 142.405], ["M9", 314.812, 144.205], ["M9", 314.812, 146.005], ["M9", 314.812, 147.805], ["M9", 314.812, 149.605], ["M9", 314.812, 151.405], ["M9", 314.812, 187.005], ["M9", 314.812, 188.805], ["M9", 314.812, 190.605], ["M9", 314.812, 192.405], ["M9", 314.812, 194.205], ["M9", 314.812, 196.005], ["M9", 314.812, 197.805], ["M9", 314.812, 199.605], ["M9", 314.812, 201.405], ["M9", 321.589, 37.005], ["M9", 321.589, 38.605], ["M9", 321.589, 40.205], ["M9", 321.589, 41.805], ["M9", 321.589, 43.405], ["M9", 321.589, 45.005], ["M9", 321.589, 46.605], ["M9", 321.589, 48.205], ["M9", 321.589, 49.805], ["M9", 321.589, 51.405], ["M9", 321.589, 87.005], ["M9", 321.589, 88.605], ["M9", 321.589, 90.205], ["M9", 321.589, 91.805], ["M9", 321.589, 93.405], ["M9", 321.589, 95.005], ["M9", 321.589, 96.605], ["M9", 321.589, 98.205], ["M9", 321.589, 99.805], ["M9", 321.589, 101.405], ["M9", 321.589, 137.005], ["M9", 321.589, 138.805], ["M9", 321.589, 140.605], ["M9", 321.589, 142.405], ["M9", 321.589, 144.205], ["M9", 321.589, 146.005], ["M9", 321.589, 147.805], ["M9", 321.589, 149.605], ["M9", 321.589, 151.405], ["M9", 321.589, 187.005], ["M9", 321.589, 188.805], ["M9", 321.589, 190.605], ["M9", 321.589, 192.405], ["M9", 321.589, 194.205], ["M9", 321.589, 196.005], ["M9", 321.589, 197.805], ["M9", 321.589, 199.605], ["M9", 321.589, 201.405]]
