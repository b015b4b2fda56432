# Feed points with both bump grids 0 um east and 37.5 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 36.902, 37.005], ["M9", 36.902, 38.605], ["M9", 36.902, 40.205], ["M9", 36.902, 41.805], ["M9", 36.902, 43.405], ["M9", 36.902, 45.005], ["M9", 36.902, 46.605], ["M9", 36.902, 48.205], ["M9", 36.902, 49.805], ["M9", 36.902, 51.405], ["M9", 36.902, 87.005], ["M9", 36.902, 88.605], ["M9", 36.902, 90.205], ["M9", 36.902, 91.805], ["M9", 36.902, 93.405], ["M9", 36.902, 95.005], ["M9", 36.902, 96.605], ["M9", 36.902, 98.205], ["M9", 36.902, 99.805], ["M9", 36.902, 101.405], ["M9", 36.902, 137.005], ["M9", 36.902, 138.805], ["M9", 36.902, 140.605], ["M9", 36.902, 142.405], ["M9", 36.902, 144.205], ["M9", 36.902, 146.005], ["M9", 36.902, 147.805], ["M9", 36.902, 149.605], ["M9", 36.902, 151.405], ["M9", 36.902, 187.005], ["M9", 36.902, 188.805], ["M9", 36.902, 190.605], ["M9", 36.902, 192.405], ["M9", 36.902, 194.205], ["M9", 36.902, 196.005], ["M9", 36.902, 197.805], ["M9", 36.902, 199.605], ["M9", 36.902, 201.405], ["M9", 44.290, 37.005], ["M9", 44.290, 38.605], ["M9", 44.290, 40.205], ["M9", 44.290, 41.805], ["M9", 44.290, 43.405], ["M9", 44.290, 45.005], ["M9", 44.290, 46.605], ["M9", 44.290, 48.205], ["M9", 44.290, 49.805], ["M9", 44.290, 51.405], ["M9", 44.290, 87.005], ["M9", 44.290, 88.605], ["M9", 44.290, 90.205], ["M9", 44.290, 91.805], ["M9", 44.290, 93.405], ["M9", 44.290, 95.005], ["M9", 44.290, 96.605], ["M9", 44.290, 98.205], ["M9", 44.290, 99.805], ["M9", 44.290, 101.405], ["M9", 44.290, 137.005], ["M9", 44.290, 138.805], ["M9", 44.290, 140.605], ["M9", 44.290, 142.405], ["M9", 44.290, 144.205], ["M9", 44.290, 146.005], ["M9", 44.290, 147.805], ["M9", 44.290, 149.605], ["M9", 44.290, 151.405], ["M9", 44.290, 187.005], ["M9", 44.290, 188.805], ["M9", 44.290, 190.605], ["M9", 44.290, 192.405], ["M9", 44.290, 194.205], ["M9", 44.290, 196.005], ["M9", 44.290, 197.805], ["M9", 44.290, 199.605], ["M9", 44.290, 201.405], ["M9", 85.644, 37.005], ["M9", 85.644, 38.605], ["M9", 85.644, 40.205], ["M9", 85.644, 41.805], ["M9", 85.644, 43.405], ["M9", 85.644, 45.005], ["M9", 85.644, 46.605], ["M9", 85.644, 48.205], ["M9", 85.644, 49.805], ["M9", 85.644, 51.405], ["M9", 85.644, 87.005], ["M9", 85.644, 88.605], ["M9", 85.644, 90.205], ["M9", 85.644, 91.805], ["M9", 85.644, 93.405], ["M9", 85.644, 95.005], ["M9", 85.644, 96.605], ["M9", 85.644, 98.205], ["M9", 85.644, 99.805], ["M9", 85.644, 101.405], ["M9", 85.644, 137.005], ["M9", 85.644, 138.805], ["M9", 85.644, 140.605], ["M9", 85.644, 142.405], ["M9", 85.644, 144.205], ["M9", 85.644, 146.005], ["M9", 85.644, 147.805], ["M9", 85.644, 149.605], ["M9", 85.644, 151.405], ["M9", 85.644, 187.005], ["M9", 85.644, 188.805], ["M9", 85.644, 190.605], ["M9", 85.644, 192.405], ["M9", 85.644, 194.205], ["M9", 85.644, 196.005], ["M9", 85.644, 197.805], ["M9", 85.644, 199.605], ["M9", 85.644, 201.405], ["M9", 93.042, 37.005], ["M9", 93.042, 38.605], ["M9", 93.042, 40.205], ["M9", 93.042, 41.805], ["M9", 93.042, 43.405], ["M9", 93.042, 45.005], ["M9", 93.042, 46.605], ["M9", 93.042, 48.205], ["M9", 93.042, 49.805], ["M9", 93.042, 51.405], ["M9", 93.042, 87.005], ["M9", 93.042, 88.605], ["M9", 93.042, 90.205], ["M9", 93.042, 91.805], ["M9", 93.042, 93.405], ["M9", 93.042, 95.005], ["M9", 93.042, 96.605], ["M9", 93.042, 98.205], ["M9", 93.042, 99.805], ["M9", 93.042, 101.405], ["M9", 93.042, 137.005], ["M9", 93.042, 138.805], ["M9", 93.042, 140.605], ["M9", 93.042, 142.405], ["M9", 93.042, 144.205], ["M9", 93.042, 146.005], ["M9", 93.042, 147.805], ["M9", 93.042, 149.605], ["M9", 93.042, 151.405], ["M9", 93.042, 187.005], ["M9", 93.042, 188.805], ["M9", 93.042, 190.605], ["M9", 93.042, 192.405], ["M9", 93.042, 194.205], ["M9", 93.042, 196.005], ["M9", 93.042, 197.805], ["M9", 93.042, 199.605], ["M9", 93.042, 201.405], ["M9", 97.956, 36.610], ["M9", 97.956, 37.015], ["M9", 97.956, 37.420], ["M9", 97.956, 37.825], ["M9", 97.956, 38.231], ["M9", 97.956, 38.636], ["M9", 97.956, 39.041], ["M9", 97.956, 39.446], ["M9", 97.956, 39.851], ["M9", 97.956, 40.256], ["M9", 97.956, 40.661], ["M9", 97.956, 41.066], ["M9", 97.956, 41.472], ["M9", 97.956, 41.877], ["M9", 97.956, 42.282], ["M9", 97.956, 42.687], ["M9", 97.956, 43.092], ["M9", 97.956, 43.497], ["M9", 97.956, 43.902], ["M9", 97.956, 44.307], ["M9", 97.956, 44.713], ["M9", 97.956, 45.118], ["M9", 97.956, 45.523], ["M9", 97.956, 45.928], ["M9", 97.956, 46.333], ["M9", 97.956, 46.738], ["M9", 97.956, 47.143], ["M9", 97.956, 47.549], ["M9", 97.956, 47.954], ["M9", 97.956, 48.359], ["M9", 97.956, 48.764], ["M9", 97.956, 49.169], ["M9", 97.956, 49.574], ["M9", 97.956, 49.979], ["M9", 97.956, 50.384], ["M9", 97.956, 50.790], ["M9", 97.956, 51.195], ["M9", 97.956, 51.600], ["M9", 97.956, 52.005], ["M9", 97.956, 86.405], ["M9", 97.956, 86.816], ["M9", 97.956, 87.226], ["M9", 97.956, 87.637], ["M9", 97.956, 88.047], ["M9", 97.956, 88.458], ["M9", 97.956, 88.868], ["M9", 97.956, 89.279], ["M9", 97.956, 89.689], ["M9", 97.956, 90.100], ["M9", 97.956, 90.510], ["M9", 97.956, 90.921], ["M9", 97.956, 91.331], ["M9", 97.956, 91.742], ["M9", 97.956, 92.152], ["M9", 97.956, 92.563], ["M9", 97.956, 92.973], ["M9", 97.956, 93.384], ["M9", 97.956, 93.794], ["M9", 97.956, 94.205], ["M9", 97.956, 94.616], ["M9", 97.956, 95.026], ["M9", 97.956, 95.437], ["M9", 97.956, 95.847], ["M9", 97.956, 96.258], ["M9", 97.956, 96.668], ["M9", 97.956, 97.079], ["M9", 97.956, 97.489], ["M9", 97.956, 97.900], ["M9", 97.956, 98.310], ["M9", 97.956, 98.721], ["M9", 97.956, 99.131], ["M9", 97.956, 99.542], ["M9", 97.956, 99.952], ["M9", 97.956, 100.363], ["M9", 97.956, 100.773], ["M9", 97.956, 101.184], ["M9", 97.956, 101.594], ["M9", 97.956, 102.005], ["M9", 97.956, 136.405], ["M9", 97.956, 136.805], ["M9", 97.956, 137.205], ["M9", 97.956, 137.605], ["M9", 97.956, 138.005], ["M9", 97.956, 138.405], ["M9", 97.956, 138.805], ["M9", 97.956, 139.205], ["M9", 97.956, 139.605], ["M9", 97.956, 140.005], ["M9", 97.956, 140.405], ["M9", 97.956, 140.805], ["M9", 97.956, 141.205], ["M9", 97.956, 141.605], ["M9", 97.956, 142.005], ["M9", 97.956, 142.405], ["M9", 97.956, 142.805], ["M9", 97.956, 143.205], ["M9", 97.956, 143.605], ["M9", 97.956, 144.005], ["M9", 97.956, 144.405], ["M9", 97.956, 144.805], ["M9", 97.956, 145.205], ["M9", 97.956, 145.605], ["M9", 97.956, 146.005], ["M9", 97.956, 146.405], ["M9", 97.956, 146.805], ["M9", 97.956, 147.205], ["M9", 97.956, 147.605], ["M9", 97.956, 148.005], ["M9", 97.956, 148.405], ["M9", 97.956, 148.805], ["M9", 97.956, 149.205], ["M9", 97.956, 149.605], ["M9", 97.956, 150.005], ["M9", 97.956, 150.405], ["M9", 97.956, 150.805], ["M9", 97.956, 151.205], ["M9", 97.956, 151.605], ["M9", 97.956, 152.005], ["M9", 97.956, 186.405], ["M9", 97.956, 186.805], ["M9", 97.956, 187.205], ["M9", 97.956, 187.605], ["M9", 97.956, 188.005], ["M9", 97.956, 188.405], ["M9", 97.956, 188.805], ["M9", 97.956, 189.205], ["M9", 97.956, 189.605], ["M9", 97.956, 190.005], ["M9", 97.956, 190.405], ["M9", 97.956, 190.805], ["M9", 97.956, 191.205], ["M9", 97.956, 191.605], ["M9", 97.956, 192.005], ["M9", 97.956, 192.405], ["M9", 97.956, 192.805], ["M9", 97.956, 193.205], ["M9", 97.956, 193.605], ["M9", 97.956, 194.005], ["M9", 97.956, 194.405], ["M9", 97.956, 194.805], ["M9", 97.956, 195.205], ["M9", 97.956, 195.605], ["M9", 97.956, 196.005], ["M9", 97.956, 196.405], ["M9", 97.956, 196.805], ["M9", 97.956, 197.205], ["M9", 97.956, 197.605], ["M9", 97.956, 198.005], ["M9", 97.956, 198.405], ["M9", 97.956, 198.805], ["M9", 97.956, 199.205], ["M9", 97.956, 199.605], ["M9", 97.956, 200.005], ["M9", 97.956, 200.405], ["M9", 97.956, 200.805], ["M9", 97.956, 201.205], ["M9", 97.956, 201.605], ["M9", 97.956, 202.005], ["M9", 133.390, 37.005], ["M9", 133.390, 38.605], ["M9", 133.390, 40.205], ["M9", 133.390, 41.805], ["M9", 133.390, 43.405], ["M9", 133.390, 45.005], ["M9", 133.390, 46.605], ["M9", 133.390, 48.205], ["M9", 133.390, 49.805], ["M9", 133.390, 51.405], ["M9", 133.390, 87.005], ["M9", 133.390, 88.605], ["M9", 133.390, 90.205], ["M9", 133.390, 91.805], ["M9", 133.390, 93.405], ["M9", 133.390, 95.005], ["M9", 133.390, 96.605], ["M9", 133.390, 98.205], ["M9", 133.390, 99.805], ["M9", 133.390, 101.405], ["M9", 133.390, 137.005], ["M9", 133.390, 138.805], ["M9", 133.390, 140.605], ["M9", 133.390, 142.405], ["M9", 133.390, 144.205], ["M9", 133.390, 146.005], ["M9", 133.390, 147.805], ["M9", 133.390, 149.605], ["M9", 133.390, 151.405], ["M9", 133.390, 187.005], ["M9", 133.390, 188.805], ["M9", 133.390, 190.605], ["M9", 133.390, 192.405], ["M9", 133.390, 194.205], ["M9", 133.390, 196.005], ["M9", 133.390, 197.805], ["M9", 133.390, 199.605], ["M9", 133.390, 201.405], ["M9", 144.062, 37.005], ["M9", 144.062, 38.605], ["M9", 144.062, 40.205], ["M9", 144.062, 41.805], ["M9", 144.062, 43.405], ["M9", 144.062, 45.005], ["M9", 144.062, 46.605], ["M9", 144.062, 48.205], ["M9", 144.062, 49.805], ["M9", 144.062, 51.405], ["M9", 144.062, 87.005], ["M9", 144.062, 88.605], ["M9", 144.062, 90.205], ["M9", 144.062, 91.805], ["M9", 144.062, 93.405], ["M9", 144.062, 95.005], ["M9", 144.062, 96.605], ["M9", 144.062, 98.205], ["M9", 144.062, 99.805], ["M9", 144.062, 101.405], ["M9", 144.062, 137.005], ["M9", 144.062, 138.805], ["M9", 144.062, 140.605], ["M9", 144.062, 142.405], ["M9", 144.062, 144.205], ["M9", 144.062, 146.005], ["M9", 144.062, 147.805], ["M9", 144.062, 149.605], ["M9", 144.062, 151.405], ["M9", 144.062, 187.005], ["M9", 144.062, 188.805], ["M9", 144.062, 190.605], ["M9", 144.062, 192.405], ["M9", 144.062, 194.205], ["M9", 144.062, 196.005], ["M9", 144.062, 197.805], ["M9", 144.062, 199.605], ["M9", 144.062, 201.405], ["M9", 184.431, 37.005], ["M9", 184.431, 38.605], ["M9", 184.431, 40.205], ["M9", 184.431, 41.805], ["M9", 184.431, 43.405], ["M9", 184.431, 45.005], ["M9", 184.431, 46.605], ["M9", 184.431, 48.205], ["M9", 184.431, 49.805], ["M9", 184.431, 51.405], ["M9", 184.431, 87.005], ["M9", 184.431, 88.605], ["M9", 184.431, 90.205], ["M9", 184.431, 91.805], ["M9", 184.431, 93.405], ["M9", 184.431, 95.005], ["M9", 184.431, 96.605], ["M9", 184.431, 98.205], ["M9", 184.431, 99.805], ["M9", 184.431, 101.405], ["M9", 184.431, 137.005], ["M9", 184.431, 138.805], ["M9", 184.431, 140.605], ["M9", 184.431, 142.405], ["M9", 184.431, 144.205], ["M9", 184.431, 146.005], ["M9", 184.431, 147.805], ["M9", 184.431, 149.605], ["M9", 184.431, 151.405], ["M9", 184.431, 187.005], ["M9", 184.431, 188.805], ["M9", 184.431, 190.605], ["M9", 184.431, 192.405], ["M9", 184.431, 194.205], ["M9", 184.431, 196.005], ["M9", 184.431, 197.805], ["M9", 184.431, 199.605], ["M9", 184.431, 201.405], ["M9", 195.099, 37.005], ["M9", 195.099, 38.605], ["M9", 195.099, 40.205], ["M9", 195.099, 41.805], ["M9", 195.099, 43.405], ["M9", 195.099, 45.005], ["M9", 195.099, 46.605], ["M9", 195.099, 48.205], ["M9", 195.099, 49.805], ["M9", 195.099, 51.405], ["M9", 195.099, 87.005], ["M9", 195.099, 88.605], ["M9", 195.099, 90.205], ["M9", 195.099, 91.805], ["M9", 195.099, 93.405], ["M9", 195.099, 95.005], ["M9", 195.099, 96.605], ["M9", 195.099, 98.205], ["M9", 195.099, 99.805], ["M9", 195.099, 101.405], ["M9", 195.099, 137.005], ["M9", 195.099, 138.805], ["M9", 195.099, 140.605], ["M9", 195.099, 142.405], ["M9", 195.099, 144.205], ["M9", 195.099, 146.005], ["M9", 195.099, 147.805], ["M9", 195.099, 149.605], ["M9", 195.099, 151.405], ["M9", 195.099, 187.005], ["M9", 195.099, 188.805], ["M9", 195.099, 190.605], ["M9", 195.099, 192.405], ["M9", 195.099, 194.205], ["M9", 195.099, 196.005], ["M9", 195.099, 197.805], ["M9", 195.099, 199.605], ["M9", 195.099, 201.405], ["M9", 235.440, 37.005], ["M9", 235.440, 38.605], ["M9", 235.440, 40.205], ["M9", 235.440, 41.805], ["M9", 235.440, 43.405], ["M9", 235.440, 45.005], ["M9", 235.440, 46.605], ["M9", 235.440, 48.205], ["M9", 235.440, 49.805], ["M9", 235.440, 51.405], ["M9", 235.440, 87.005], ["M9", 235.440, 88.605], ["M9", 235.440, 90.205], ["M9", 235.440, 91.805], ["M9", 235.440, 93.405], ["M9", 235.440, 95.005], ["M9", 235.440, 96.605], ["M9", 235.440, 98.205], ["M9", 235.440, 99.805], ["M9", 235.440, 101.405], ["M9", 235.440, 137.005], ["M9", 235.440, 138.805], ["M9", 235.440, 140.605], ["M9", 235.440, 142.405], ["M9", 235.440, 144.205], ["M9", 235.440, 146.005], ["M9", 235.440, 147.805], ["M9", 235.440, 149.605], ["M9", 235.440, 151.405], ["M9", 235.440, 187.005], ["M9", 235.440, 188.805], ["M9", 235.440, 190.605], ["M9", 235.440, 192.405], ["M9", 235.440, 194.205], ["M9", 235.440, 196.005], ["M9", 235.440, 197.805], ["M9", 235.440, 199.605], ["M9", 235.440, 201.405], ["M9", 240.356, 36.610], ["M9", 240.356, 37.015], ["M9", 240.356, 37.420], ["M9", 240.356, 37.825], ["M9", 240.356, 38.231], ["M9", 240.356, 38.636], ["M9", 240.356, 39.041], ["M9", 240.356, 39.446], ["M9", 240.356, 39.851], ["M9", 240.356, 40.256], ["M9", 240.356, 40.661], ["M9", 240.356, 41.066], ["M9", 240.356, 41.472], ["M9", 240.356, 41.877], ["M9", 240.356, 42.282], ["M9", 240.356, 42.687], ["M9", 240.356, 43.092], ["M9", 240.356, 43.497], ["M9", 240.356, 43.902], ["M9", 240.356, 44.307], ["M9", 240.356, 44.713], ["M9", 240.356, 45.118], ["M9", 240.356, 45.523], ["M9", 240.356, 45.928], ["M9", 240.356, 46.333], ["M9", 240.356, 46.738], ["M9", 240.356, 47.143], ["M9", 240.356, 47.549], ["M9", 240.356, 47.954], ["M9", 240.356, 48.359], ["M9", 240.356, 48.764], ["M9", 240.356, 49.169], ["M9", 240.356, 49.574], ["M9", 240.356, 49.979], ["M9", 240.356, 50.384], ["M9", 240.356, 50.790], ["M9", 240.356, 51.195], ["M9", 240.356, 51.600], ["M9", 240.356, 52.005], ["M9", 240.356, 86.405], ["M9", 240.356, 86.816], ["M9", 240.356, 87.226], ["M9", 240.356, 87.637], ["M9", 240.356, 88.047], ["M9", 240.356, 88.458], ["M9", 240.356, 88.868], ["M9", 240.356, 89.279], ["M9", 240.356, 89.689], ["M9", 240.356, 90.100], ["M9", 240.356, 90.510], ["M9", 240.356, 90.921], ["M9", 240.356, 91.331], ["M9", 240.356, 91.742], ["M9", 240.356, 92.152], ["M9", 240.356, 92.563], ["M9", 240.356, 92.973], ["M9", 240.356, 93.384], ["M9", 240.356, 93.794], ["M9", 240.356, 94.205], ["M9", 240.356, 94.616], ["M9", 240.356, 95.026], ["M9", 240.356, 95.437], ["M9", 240.356, 95.847], ["M9", 240.356, 96.258], ["M9", 240.356, 96.668], ["M9", 240.356, 97.079], ["M9", 240.356, 97.489], ["M9", 240.356, 97.900], ["M9", 240.356, 98.310], ["M9", 240.356, 98.721], ["M9", 240.356, 99.131], ["M9", 240.356, 99.542], ["M9", 240.356, 99.952], ["M9", 240.356, 100.363], ["M9", 240.356, 100.773], ["M9", 240.356, 101.184], ["M9", 240.356, 101.594], ["M9", 240.356, 102.005], ["M9", 240.356, 136.405], ["M9", 240.356, 136.805], ["M9", 240.356, 137.205], ["M9", 240.356, 137.605], ["M9", 240.356, 138.005], ["M9", 240.356, 138.405], ["M9", 240.356, 138.805], ["M9", 240.356, 139.205], ["M9", 240.356, 139.605], ["M9", 240.356, 140.005], ["M9", 240.356, 140.405], ["M9", 240.356, 140.805], ["M9", 240.356, 141.205], ["M9", 240.356, 141.605], ["M9", 240.356, 142.005], ["M9", 240.356, 142.405], ["M9", 240.356, 142.805], ["M9", 240.356, 143.205], ["M9", 240.356, 143.605], ["M9", 240.356, 144.005], ["M9", 240.356, 144.405], ["M9", 240.356, 144.805], ["M9", 240.356, 145.205], ["M9", 240.356, 145.605], ["M9", 240.356, 146.005], ["M9", 240.356, 146.405], ["M9", 240.356, 146.805], ["M9", 240.356, 147.205], ["M9", 240.356, 147.605], ["M9", 240.356, 148.005], ["M9", 240.356, 148.405], ["M9", 240.356, 148.805], ["M9", 240.356, 149.205], ["M9", 240.356, 149.605], ["M9", 240.356, 150.005], ["M9", 240.356, 150.405], ["M9", 240.356, 150.805], ["M9", 240.356, 151.205], ["M9", 240.356, 151.605], ["M9", 240.356, 152.005], ["M9", 240.356, 186.405], ["M9", 240.356, 186.805], ["M9", 240.356, 187.205], ["M9", 240.356, 187.605], ["M9", 240.356, 188.005], ["M9", 240.356, 188.405], ["M9", 240.356, 188.805], ["M9", 240.356, 189.205], ["M9", 240.356, 189.605], ["M9", 240.356, 190.005], ["M9", 240.356, 190.405], ["M9", 240.356, 190.805], ["M9", 240.356, 191.205], ["M9", 240.356, 191.605], ["M9", 240.356, 192.005], ["M9", 240.356, 192.405], ["M9", 240.356, 192.805], ["M9", 240.356, 193.205], ["M9", 240.356, 193.605], ["M9", 240.356, 194.005], ["M9", 240.356, 194.405], ["M9", 240.356, 194.805], ["M9", 240.356, 195.205], ["M9", 240.356, 195.605], ["M9", 240.356, 196.005], ["M9", 240.356, 196.405], ["M9", 240.356, 196.805], ["M9", 240.356, 197.205], ["M9", 240.356, 197.605], ["M9", 240.356, 198.005], ["M9", 240.356, 198.405], ["M9", 240.356, 198.805], ["M9", 240.356, 199.205], ["M9", 240.356, 199.605], ["M9", 240.356, 200.005], ["M9", 240.356, 200.405], ["M9", 240.356, 200.805], ["M9", 240.356, 201.205], ["M9", 240.356, 201.605], ["M9", 240.356, 202.005], ["M9", 242.838, 37.005], ["M9", 242.838, 38.605], ["M9", 242.838, 40.205], ["M9", 242.838, 41.805], ["M9", 242.838, 43.405], ["M9", 242.838, 45.005], ["M9", 242.838, 46.605], ["M9", 242.838, 48.205], ["M9", 242.838, 49.805], ["M9", 242.838, 51.405], ["M9", 242.838, 87.005], ["M9", 242.838, 88.605], ["M9", 242.838, 90.205], ["M9", 242.838, 91.805], ["M9", 242.838, 93.405], ["M9", 242.838, 95.005], ["M9", 242.838, 96.605], ["M9", 242.838, 98.205], ["M9", 242.838, 99.805], ["M9", 242.838, 101.405], ["M9", 242.838, 137.005], ["M9", 242.838, 138.805], ["M9", 242.838, 140.605], ["M9", 242.838, 142.405], ["M9", 242.838, 144.205], ["M9", 242.838, 146.005], ["M9", 242.838, 147.805], ["M9", 242.838, 149.605], ["M9", 242.838, 151.405], ["M9", 242.838, 187.005], ["M9", 242.838, 188.805], ["M9", 242.838, 190.605], ["M9", 242.838, 192.405], ["M9", 242.838, 194.205], ["M9", 242.838, 196.005], ["M9", 242.838, 197.805], ["M9", 242.838, 199.605], ["M9", 242.838, 201.405], ["M9", 284.202, 37.005], ["M9", 284.202, 38.605], ["M9", 284.202, 40.205], ["M9", 284.202, 41.805], ["M9", 284.202, 43.405], ["M9", 284.202, 45.005], ["M9", 284.202, 46.605], ["M9", 284.202, 48.205], ["M9", 284.202, 49.805], ["M9", 284.202, 51.405], ["M9", 284.202, 87.005], ["M9", 284.202, 88.605], ["M9", 284.202, 90.205], ["M9", 284.202, 91.805], ["M9", 284.202, 93.405], ["M9", 284.202, 95.005], ["M9", 284.202, 96.605], ["M9", 284.202, 98.205], ["M9", 284.202, 99.805], ["M9", 284.202, 101.405], ["M9", 284.202, 137.005], ["M9", 284.202, 138.805], ["M9", 284.202, 140.605], ["M9", 284.202, 142.405], ["M9", 284.202, 144.205], ["M9", 284.202, 146.005], ["M9", 284.202, 147.805], ["M9", 284.202, 149.605], ["M9", 284.202, 151.405], ["M9", 284.202, 187.005], ["M9", 284.202, 188.805], ["M9", 284.202, 190.605], ["M9", 284.202, 192.405], ["M9", 284.202, 194.205], ["M9", 284.202, 196.005], ["M9", 284.202, 197.805], ["M9", 284.202, 199.605], ["M9", 284.202, 201.405], ["M9", 289.076, 36.610], ["M9", 289.076, 37.015], ["M9", 289.076, 37.420], ["M9", 289.076, 37.825], ["M9", 289.076, 38.231], ["M9", 289.076, 38.636], ["M9", 289.076, 39.041], ["M9", 289.076, 39.446], ["M9", 289.076, 39.851], ["M9", 289.076, 40.256], ["M9", 289.076, 40.661], ["M9", 289.076, 41.066], ["M9", 289.076, 41.472], ["M9", 289.076, 41.877], ["M9", 289.076, 42.282], ["M9", 289.076, 42.687], ["M9", 289.076, 43.092], ["M9", 289.076, 43.497], ["M9", 289.076, 43.902], ["M9", 289.076, 44.307], ["M9", 289.076, 44.713], ["M9", 289.076, 45.118], ["M9", 289.076, 45.523], ["M9", 289.076, 45.928], ["M9", 289.076, 46.333], ["M9", 289.076, 46.738], ["M9", 289.076, 47.143], ["M9", 289.076, 47.549], ["M9", 289.076, 47.954], ["M9", 289.076, 48.359], ["M9", 289.076, 48.764], ["M9", 289.076, 49.169], ["M9", 289.076, 49.574], ["M9", 289.076, 49.979], ["M9", 289.076, 50.384], ["M9", 289.076, 50.790], ["M9", 289.076, 51.195], ["M9", 289.076, 51.600], ["M9", 289.076, 52.005], ["M9", 289.076, 86.405], ["M9", 289.076, 86.816], ["M9", 289.076, 87.226], ["M9", 289.076, 87.637], ["M9", 289.076, 88.047], ["M9", 289.076, 88.458], ["M9", 289.076, 88.868], ["M9", 289.076, 89.279], ["M9", 289.076, 89.689], ["M9", 289.076, 90.100], ["M9", 289.076, 90.510], ["M9", 289.076, 90.921], ["M9", 289.076, 91.331], ["M9", 289.076, 91.742], ["M9", 289.076, 92.152], ["M9", 289.076, 92.563], ["M9", 289.076, 92.973], ["M9", 289.076, 93.384], ["M9", 289.076, 93.794], ["M9", 289.076, 94.205], ["M9", 289.076, 94.616], ["M9", 289.076, 95.026], ["M9", 289.076, 95.437], ["M9", 289.076, 95.847], ["M9", 289.076, 96.258], ["M9", 289.076, 96.668], ["M9", 289.076, 97.079], ["M9", 289.076, 97.489], ["M9", 289.076, 97.900], ["M9", 289.076, 98.310], ["M9", 289.076, 98.721], ["M9", 289.076, 99.131], ["M9", 289.076, 99.542], ["M9", 289.076, 99.952], ["M9", 289.076, 100.363], ["M9", 289.076, 100.773], ["M9", 289.076, 101.184], ["M9", 289.076, 101.594], ["M9", 289.076, 102.005], ["M9", 289.076, 136.405], ["M9", 289.076, 136.805], ["M9", 289.076, 137.205], ["M9", 289.076, 137.605], ["M9", 289.076, 138.005], ["M9", 289.076, 138.405], ["M9", 289.076, 138.805], ["M9", 289.076, 139.205], ["M9", 289.076, 139.605], ["M9", 289.076, 140.005], ["M9", 289.076, 140.405], ["M9", 289.076, 140.805], ["M9", 289.076, 141.205], ["M9", 289.076, 141.605], ["M9", 289.076, 142.005], ["M9", 289.076, 142.405], ["M9", 289.076, 142.805], ["M9", 289.076, 143.205], ["M9", 289.076, 143.605], ["M9", 289.076, 144.005], ["M9", 289.076, 144.405], ["M9", 289.076, 144.805], ["M9", 289.076, 145.205], ["M9", 289.076, 145.605], ["M9", 289.076, 146.005], ["M9", 289.076, 146.405], ["M9", 289.076, 146.805], ["M9", 289.076, 147.205], ["M9", 289.076, 147.605], ["M9", 289.076, 148.005], ["M9", 289.076, 148.405], ["M9", 289.076, 148.805], ["M9", 289.076, 149.205], ["M9", 289.076, 149.605], ["M9", 289.076, 150.005], ["M9", 289.076, 150.405], ["M9", 289.076, 150.805], ["M9", 289.076, 151.205], ["M9", 289.076, 151.605], ["M9", 289.076, 152.005], ["M9", 289.076, 186.405], ["M9", 289.076, 186.805], ["M9", 289.076, 187.205], ["M9", 289.076, 187.605], ["M9", 289.076, 188.005], ["M9", 289.076, 188.405], ["M9", 289.076, 188.805], ["M9", 289.076, 189.205], ["M9", 289.076, 189.605], ["M9", 289.076, 190.005], ["M9", 289.076, 190.405], ["M9", 289.076, 190.805], ["M9", 289.076, 191.205], ["M9", 289.076, 191.605], ["M9", 289.076, 192.005], ["M9", 289.076, 192.405], ["M9", 289.076, 192.805], ["M9", 289.076, 193.205], ["M9", 289.076, 193.605], ["M9", 289.076, 194.005], ["M9", 289.076, 194.405], ["M9", 289.076, 194.805], ["M9", 289.076, 195.205], ["M9", 289.076, 195.605], ["M9", 289.076, 196.005], ["M9", 289.076, 196.405], ["M9", 289.076, 196.805], ["M9", 289.076, 197.205], ["M9", 289.076, 197.605], ["M9", 289.076, 198.005], ["M9", 289.076, 198.405], ["M9", 289.076, 198.805], ["M9", 289.076, 199.205], ["M9", 289.076, 199.605], ["M9", 289.076, 200.005], ["M9", 289.076, 200.405], ["M9", 289.076, 200.805], ["M9", 289.076, 201.205], ["M9", 289.076, 201.605], ["M9", 289.076, 202.005], ["M9", 291.600, 37.005], ["M9", 291.600, 38.605], ["M9", 291.600, 40.205], ["M9", 291.600, 41.805], ["M9", 291.600, 43.405], ["M9", 291.600, 45.005], ["M9", 291.600, 46.605], ["M9", 291.600, 48.205], ["M9", 291.600, 49.805], ["M9", 291.600, 51.405], ["M9", 291.600, 87.005], ["M9", 291.600, 88.605], ["M9", 291.600, 90.205], ["M9", 291.600, 91.805], ["M9", 291.600, 93.405], ["M9", 291.600, 95.005], ["M9", 291.600, 96.605], ["M9", 291.600, 98.205], ["M9", 291.600, 99.805], ["M9", 291.600, 101.405], ["M9", 291.600, 137.005], ["M9", 291.600, 138.805], ["M9", 291.600, 140.605], ["M9", 291.600, 142.405], ["M9", 291.600, 144.205], ["M9", 291.600, 146.005], ["M9", 291.600, 147.805], ["M9", 291.600, 149.605], ["M9", 291.600, 151.405], ["M9", 291.600, 187.005], ["M9", 291.600, 188.805], ["M9", 291.600, 190.605], ["M9", 291.600, 192.405], ["M9", 291.600, 194.205], ["M9", 291.600, 196.005], ["M9", 291.600, 197.805], ["M9", 291.600, 199.605], ["M9", 291.600, 201.405], ["M9", 334.456, 37.005], ["M9", 334.456, 38.605], ["M9", 334.456, 40.205], ["M9", 334.456, 41.805], ["M9", 334.456, 43.405], ["M9", 334.456, 45.005], ["M9", 334.456, 46.605], ["M9", 334.456, 48.205], ["M9", 334.456, 49.805], ["M9", 334.456, 51.405], ["M9", 334.456, 87.005], ["M9", 334.456, 88.605], ["M9", 334.456, 90.205], ["M9", 334.456, 91.805], ["M9", 334.456, 93.405], ["M9", 334.456, 95.005], ["M9", 334.456, 96.605], ["M9", 334.456, 98.205], ["M9", 334.456, 99.805], ["M9", 334.456, 101.405], ["M9", 334.456, 137.005], ["M9", 334.456, 138.805], ["M9", 334.456, 140.605], ["M9", 334.456, 142.405], ["M9", 334.456, 144.205], ["M9", 334.456, 146.005], ["M9", 334.456, 147.805], ["M9", 334.456, 149.605], ["M9", 334.456, 151.405], ["M9", 334.456, 187.005], ["M9", 334.456, 188.805], ["M9", 334.456, 190.605], ["M9", 334.456, 192.405], ["M9", 334.456, 194.205], ["M9", 334.456, 196.005], ["M9", 334.456, 197.805], ["M9", 334.456, 199.605], ["M9", 334.456, 201.405], ["M9", 345.458, 37.005], ["M9", 345.458, 38.605], ["M9", 345.458, 40.205], ["M9", 345.458, 41.805], ["M9", 345.458, 43.405], ["M9", 345.458, 45.005], ["M9", 345.458, 46.605], ["M9", 345.458, 48.205], ["M9", 345.458, 49.805], ["M9", 345.458, 51.405], ["M9", 345.458, 87.005], ["M9", 345.458, 88.605], ["M9", 345.458, 90.205], ["M9", 345.458, 91.805], ["M9", 345.458, 93.405], ["M9", 345.458, 95.005], ["M9", 345.458, 96.605], ["M9", 345.458, 98.205], ["M9", 345.458, 99.805], ["M9", 345.458, 101.405], ["M9", 345.458, 137.005], ["M9", 345.458, 138.805], ["M9", 345.458, 140.605], ["M9", 345.458, 142.405], ["M9", 345.458, 144.205], ["M9", 345.458, 146.005], ["M9", 345.458, 147.805], ["M9", 345.458, 149.605], ["M9", 345.458, 151.405], ["M9", 345.458, 187.005], ["M9", 345.458, 188.805], ["M9", 345.458, 190.605], ["M9", 345.458, 192.405], ["M9", 345.458, 194.205], ["M9", 345.458, 196.005], ["M9", 345.458, 197.805], ["M9", 345.458, 199.605], ["M9", 345.458, 201.405]]
sources.VSS = [["M9", 7.760, 12.005], ["M9", 7.760, 13.805], ["M9", 7.760, 15.605], ["M9", 7.760, 17.405], ["M9", 7.760, 19.205], ["M9", 7.760, 21.005], ["M9", 7.760, 22.805], ["M9", 7.760, 24.605], ["M9", 7.760, 26.405], ["M9", 7.760, 62.005], ["M9", 7.760, 63.605], ["M9", 7.760, 65.205], ["M9", 7.760, 66.805], ["M9", 7.760, 68.405], ["M9", 7.760, 70.005], ["M9", 7.760, 71.605], ["M9", 7.760, 73.205], ["M9", 7.760, 74.805], ["M9", 7.760, 76.405], ["M9", 7.760, 112.005], ["M9", 7.760, 113.605], ["M9", 7.760, 115.205], ["M9", 7.760, 116.805], ["M9", 7.760, 118.405], ["M9", 7.760, 120.005], ["M9", 7.760, 121.605], ["M9", 7.760, 123.205], ["M9", 7.760, 124.805], ["M9", 7.760, 126.405], ["M9", 7.760, 162.005], ["M9", 7.760, 163.805], ["M9", 7.760, 165.605], ["M9", 7.760, 167.405], ["M9", 7.760, 169.205], ["M9", 7.760, 171.005], ["M9", 7.760, 172.805], ["M9", 7.760, 174.605], ["M9", 7.760, 176.405], ["M9", 7.760, 212.005], ["M9", 7.760, 213.805], ["M9", 7.760, 215.605], ["M9", 7.760, 217.405], ["M9", 7.760, 219.205], ["M9", 7.760, 221.005], ["M9", 7.760, 222.805], ["M9", 7.760, 224.605], ["M9", 7.760, 226.405], ["M9", 17.760, 12.005], ["M9", 17.760, 13.805], ["M9", 17.760, 15.605], ["M9", 17.760, 17.405], ["M9", 17.760, 19.205], ["M9", 17.760, 21.005], ["M9", 17.760, 22.805], ["M9", 17.760, 24.605], ["M9", 17.760, 26.405], ["M9", 17.760, 62.005], ["M9", 17.760, 63.605], ["M9", 17.760, 65.205], ["M9", 17.760, 66.805], ["M9", 17.760, 68.405], ["M9", 17.760, 70.005], ["M9", 17.760, 71.605], ["M9", 17.760, 73.205], ["M9", 17.760, 74.805], ["M9", 17.760, 76.405], ["M9", 17.760, 112.005], ["M9", 17.760, 113.605], ["M9", 17.760, 115.205], ["M9", 17.760, 116.805], ["M9", 17.760, 118.405], ["M9", 17.760, 120.005], ["M9", 17.760, 121.605], ["M9", 17.760, 123.205], ["M9", 17.760, 124.805], ["M9", 17.760, 126.405], ["M9", 17.760, 162.005], ["M9", 17.760, 163.805], ["M9", 17.760, 165.605], ["M9", 17.760, 167.405], ["M9", 17.760, 169.205], ["M9", 17.760, 171.005], ["M9", 17.760, 172.805], ["M9", 17.760, 174.605], ["M9", 17.760, 176.405], ["M9", 17.760, 212.005], ["M9", 17.760, 213.805], ["M9", 17.760, 215.605], ["M9", 17.760, 217.405], ["M9", 17.760, 219.205], ["M9", 17.760, 221.005], ["M9", 17.760, 222.805], ["M9", 17.760, 224.605], ["M9", 17.760, 226.405], ["M9", 61.255, 12.005], ["M9", 61.255, 13.805], ["M9", 61.255, 15.605], ["M9", 61.255, 17.405], ["M9", 61.255, 19.205], ["M9", 61.255, 21.005], ["M9", 61.255, 22.805], ["M9", 61.255, 24.605], ["M9", 61.255, 26.405], ["M9", 61.255, 62.005], ["M9", 61.255, 63.605], ["M9", 61.255, 65.205], ["M9", 61.255, 66.805], ["M9", 61.255, 68.405], ["M9", 61.255, 70.005], ["M9", 61.255, 71.605], ["M9", 61.255, 73.205], ["M9", 61.255, 74.805], ["M9", 61.255, 76.405], ["M9", 61.255, 112.005], ["M9", 61.255, 113.605], ["M9", 61.255, 115.205], ["M9", 61.255, 116.805], ["M9", 61.255, 118.405], ["M9", 61.255, 120.005], ["M9", 61.255, 121.605], ["M9", 61.255, 123.205], ["M9", 61.255, 124.805], ["M9", 61.255, 126.405], ["M9", 61.255, 162.005], ["M9", 61.255, 163.805], ["M9", 61.255, 165.605], ["M9", 61.255, 167.405], ["M9", 61.255, 169.205], ["M9", 61.255, 171.005], ["M9", 61.255, 172.805], ["M9", 61.255, 174.605], ["M9", 61.255, 176.405], ["M9", 61.255, 212.005], ["M9", 61.255, 213.805], ["M9", 61.255, 215.605], ["M9", 61.255, 217.405], ["M9", 61.255, 219.205], ["M9", 61.255, 221.005], ["M9", 61.255, 222.805], ["M9", 61.255, 224.605], ["M9", 61.255, 226.405], ["M9", 68.032, 12.005], ["M9", 68.032, 13.805], ["M9", 68.032, 15.605], ["M9", 68.032, 17.405], ["M9", 68.032, 19.205], ["M9", 68.032, 21.005], ["M9", 68.032, 22.805], ["M9", 68.032, 24.605], ["M9", 68.032, 26.405], ["M9", 68.032, 62.005], ["M9", 68.032, 63.605], ["M9", 68.032, 65.205], ["M9", 68.032, 66.805], ["M9", 68.032, 68.405], ["M9", 68.032, 70.005], ["M9", 68.032, 71.605], ["M9", 68.032, 73.205], ["M9", 68.032, 74.805], ["M9", 68.032, 76.405], ["M9", 68.032, 112.005], ["M9", 68.032, 113.605], ["M9", 68.032, 115.205], ["M9", 68.032, 116.805], ["M9", 68.032, 118.405], ["M9", 68.032, 120.005], ["M9", 68.032, 121.605], ["M9", 68.032, 123.205], ["M9", 68.032, 124.805], ["M9", 68.032, 126.405], ["M9", 68.032, 162.005], ["M9", 68.032, 163.805], ["M9", 68.032, 165.605], ["M9", 68.032, 167.405], ["M9", 68.032, 169.205], ["M9", 68.032, 171.005], ["M9", 68.032, 172.805], ["M9", 68.032, 174.605], ["M9", 68.032, 176.405], ["M9", 68.032, 212.005], ["M9", 68.032, 213.805], ["M9", 68.032, 215.605], ["M9", 68.032, 217.405], ["M9", 68.032, 219.205], ["M9", 68.032, 221.005], ["M9", 68.032, 222.805], ["M9", 68.032, 224.605], ["M9", 68.032, 226.405], ["M9", 110.017, 12.005], ["M9", 110.017, 13.805], ["M9", 110.017, 15.605], ["M9", 110.017, 17.405], ["M9", 110.017, 19.205], ["M9", 110.017, 21.005], ["M9", 110.017, 22.805], ["M9", 110.017, 24.605], ["M9", 110.017, 26.405], ["M9", 110.017, 62.005], ["M9", 110.017, 63.605], ["M9", 110.017, 65.205], ["M9", 110.017, 66.805], ["M9", 110.017, 68.405], ["M9", 110.017, 70.005], ["M9", 110.017, 71.605], ["M9", 110.017, 73.205], ["M9", 110.017, 74.805], ["M9", 110.017, 76.405], ["M9", 110.017, 112.005], ["M9", 110.017, 113.605], ["M9", 110.017, 115.205], ["M9", 110.017, 116.805], ["M9", 110.017, 118.405], ["M9", 110.017, 120.005], ["M9", 110.017, 121.605], ["M9", 110.017, 123.205], ["M9", 110.017, 124.805], ["M9", 110.017, 126.405], ["M9", 110.017, 162.005], ["M9", 110.017, 163.805], ["M9", 110.017, 165.605], ["M9", 110.017, 167.405], ["M9", 110.017, 169.205], ["M9", 110.017, 171.005], ["M9", 110.017, 172.805], ["M9", 110.017, 174.605], ["M9", 110.017, 176.405], ["M9", 110.017, 212.005], ["M9", 110.017, 213.805], ["M9", 110.017, 215.605], ["M9", 110.017, 217.405], ["M9", 110.017, 219.205], ["M9", 110.017, 221.005], ["M9", 110.017, 222.805], ["M9", 110.017, 224.605], ["M9", 110.017, 226.405], ["M9", 116.794, 12.005], ["M9", 116.794, 13.805], ["M9", 116.794, 15.605], ["M9", 116.794, 17.405], ["M9", 116.794, 19.205], ["M9", 116.794, 21.005], ["M9", 116.794, 22.805], ["M9", 116.794, 24.605], ["M9", 116.794, 26.405], ["M9", 116.794, 62.005], ["M9", 116.794, 63.605], ["M9", 116.794, 65.205], ["M9", 116.794, 66.805], ["M9", 116.794, 68.405], ["M9", 116.794, 70.005], ["M9", 116.794, 71.605], ["M9", 116.794, 73.205], ["M9", 116.794, 74.805], ["M9", 116.794, 76.405], ["M9", 116.794, 112.005], ["M9", 116.794, 113.605], ["M9", 116.794, 115.205], ["M9", 116.794, 116.805], ["M9", 116.794, 118.405], ["M9", 116.794, 120.005], ["M9", 116.794, 121.605], ["M9", 116.794, 123.205], ["M9", 116.794, 124.805], ["M9", 116.794, 126.405], ["M9", 116.794, 162.005], ["M9", 116.794, 163.805], ["M9", 116.794, 165.605], ["M9", 116.794, 167.405], ["M9", 116.794, 169.205], ["M9", 116.794, 171.005], ["M9", 116.794, 172.805], ["M9", 116.794, 174.605], ["M9", 116.794, 176.405], ["M9", 116.794, 212.005], ["M9", 116.794, 213.805], ["M9", 116.794, 215.605], ["M9", 116.794, 217.405], ["M9", 116.794, 219.205], ["M9", 116.794, 221.005], ["M9", 116.794, 222.805], ["M9", 116.794, 224.605], ["M9", 116.794, 226.405], ["M9", 157.534, 12.005], ["M9", 157.534, 13.805], ["M9", 157.534, 15.605], ["M9", 157.534, 17.405], ["M9", 157.534, 19.205], ["M9", 157.534, 21.005], ["M9", 157.534, 22.805], ["M9", 157.534, 24.605], ["M9", 157.534, 26.405], ["M9", 157.534, 62.005], ["M9", 157.534, 63.605], ["M9", 157.534, 65.205], ["M9", 157.534, 66.805], ["M9", 157.534, 68.405], ["M9", 157.534, 70.005], ["M9", 157.534, 71.605], ["M9", 157.534, 73.205], ["M9", 157.534, 74.805], ["M9", 157.534, 76.405], ["M9", 157.534, 112.005], ["M9", 157.534, 113.605], ["M9", 157.534, 115.205], ["M9", 157.534, 116.805], ["M9", 157.534, 118.405], ["M9", 157.534, 120.005], ["M9", 157.534, 121.605], ["M9", 157.534, 123.205], ["M9", 157.534, 124.805], ["M9", 157.534, 126.405], ["M9", 157.534, 162.005], ["M9", 157.534, 163.805], ["M9", 157.534, 165.605], ["M9", 157.534, 167.405], ["M9", 157.534, 169.205], ["M9", 157.534, 171.005], ["M9", 157.534, 172.805], ["M9", 157.534, 174.605], ["M9", 157.534, 176.405], ["M9", 157.534, 212.005], ["M9", 157.534, 213.805], ["M9", 157.534, 215.605], ["M9", 157.534, 217.405], ["M9", 157.534, 219.205], ["M9", 157.534, 221.005], ["M9", 157.534, 222.805], ["M9", 157.534, 224.605], ["M9", 157.534, 226.405], ["M9", 164.250, 12.005], ["M9", 164.250, 13.805], ["M9", 164.250, 15.605], ["M9", 164.250, 17.405], ["M9", 164.250, 19.205], ["M9", 164.250, 21.005], ["M9", 164.250, 22.805], ["M9", 164.250, 24.605], ["M9", 164.250, 26.405], ["M9", 164.250, 62.005], ["M9", 164.250, 63.605], ["M9", 164.250, 65.205], ["M9", 164.250, 66.805], ["M9", 164.250, 68.405], ["M9", 164.250, 70.005], ["M9", 164.250, 71.605], ["M9", 164.250, 73.205], ["M9", 164.250, 74.805], ["M9", 164.250, 76.405], ["M9", 164.250, 112.005], ["M9", 164.250, 113.605], ["M9", 164.250, 115.205], ["M9", 164.250, 116.805], ["M9", 164.250, 118.405], ["M9", 164.250, 120.005], ["M9", 164.250, 121.605], ["M9", 164.250, 123.205], ["M9", 164.250, 124.805], ["M9", 164.250, 126.405], ["M9", 164.250, 162.005], ["M9", 164.250, 163.805], ["M9", 164.250, 165.605], ["M9", 164.250, 167.405], ["M9", 164.250, 169.205], ["M9", 164.250, 171.005], ["M9", 164.250, 172.805], ["M9", 164.250, 174.605], ["M9", 164.250, 176.405], ["M9", 164.250, 212.005], ["M9", 164.250, 213.805], ["M9", 164.250, 215.605], ["M9", 164.250, 217.405], ["M9", 164.250, 219.205], ["M9", 164.250, 221.005], ["M9", 164.250, 222.805], ["M9", 164.250, 224.605], ["M9", 164.250, 226.405], ["M9", 169.850, 12.005], ["M9", 169.850, 13.805], ["M9", 169.850, 15.605], ["M9", 169.850, 17.405], ["M9", 169.850, 19.205], ["M9", 169.850, 21.005], ["M9", 169.850, 22.805], ["M9", 169.850, 24.605], ["M9", 169.850, 26.405], ["M9", 169.850, 62.005], ["M9", 169.850, 63.605], ["M9", 169.850, 65.205], ["M9", 169.850, 66.805], ["M9", 169.850, 68.405], ["M9", 169.850, 70.005], ["M9", 169.850, 71.605], ["M9", 169.850, 73.205], ["M9", 169.850, 74.805], ["M9", 169.850, 76.405], ["M9", 169.850, 112.005], ["M9", 169.850, 113.605], ["M9", 169.850, 115.205], ["M9", 169.850, 116.805], ["M9", 169.850, 118.405], ["M9", 169.850, 120.005], ["M9", 169.850, 121.605], ["M9", 169.850, 123.205], ["M9", 169.850, 124.805], ["M9", 169.850, 126.405], ["M9", 169.850, 162.005], ["M9", 169.850, 163.805], ["M9", 169.850, 165.605], ["M9", 169.850, 167.405], ["M9", 169.850, 169.205], ["M9", 169.850, 171.005], ["M9", 169.850, 172.805], ["M9", 169.850, 174.605], ["M9", 169.850, 176.405], ["M9", 169.850, 212.005], ["M9", 169.850, 213.805], ["M9", 169.850, 215.605], ["M9", 169.850, 217.405], ["M9", 169.850, 219.205], ["M9", 169.850, 221.005], ["M9", 169.850, 222.805], ["M9", 169.850, 224.605], ["M9", 169.850, 226.405], ["M9", 208.566, 12.005], ["M9", 208.566, 13.805], ["M9", 208.566, 15.605], ["M9", 208.566, 17.405], ["M9", 208.566, 19.205], ["M9", 208.566, 21.005], ["M9", 208.566, 22.805], ["M9", 208.566, 24.605], ["M9", 208.566, 26.405], ["M9", 208.566, 62.005], ["M9", 208.566, 63.605], ["M9", 208.566, 65.205], ["M9", 208.566, 66.805], ["M9", 208.566, 68.405], ["M9", 208.566, 70.005], ["M9", 208.566, 71.605], ["M9", 208.566, 73.205], ["M9", 208.566, 74.805], ["M9", 208.566, 76.405], ["M9", 208.566, 112.005], ["M9", 208.566, 113.605], ["M9", 208.566, 115.205], ["M9", 208.566, 116.805], ["M9", 208.566, 118.405], ["M9", 208.566, 120.005], ["M9", 208.566, 121.605], ["M9", 208.566, 123.205], ["M9", 208.566, 124.805], ["M9", 208.566, 126.405], ["M9", 208.566, 162.005], ["M9", 208.566, 163.805], ["M9", 208.566, 165.605], ["M9", 208.566, 167.405], ["M9", 208.566, 169.205], ["M9", 208.566, 171.005], ["M9", 208.566, 172.805], ["M9", 208.566, 174.605], ["M9", 208.566, 176.405], ["M9", 208.566, 212.005], ["M9", 208.566, 213.805], ["M9", 208.566, 215.605], ["M9", 208.566, 217.405], ["M9", 208.566, 219.205], ["M9", 208.566, 221.005], ["M9", 208.566, 222.805], ["M9", 208.566, 224.605], ["M9", 208.566, 226.405], ["M9", 217.288, 12.005], ["M9", 217.288, 13.805], ["M9", 217.288, 15.605], ["M9", 217.288, 17.405], ["M9", 217.288, 19.205], ["M9", 217.288, 21.005], ["M9", 217.288, 22.805], ["M9", 217.288, 24.605], ["M9", 217.288, 26.405], ["M9", 217.288, 62.005], ["M9", 217.288, 63.605], ["M9", 217.288, 65.205], ["M9", 217.288, 66.805], ["M9", 217.288, 68.405], ["M9", 217.288, 70.005], ["M9", 217.288, 71.605], ["M9", 217.288, 73.205], ["M9", 217.288, 74.805], ["M9", 217.288, 76.405], ["M9", 217.288, 112.005], ["M9", 217.288, 113.605], ["M9", 217.288, 115.205], ["M9", 217.288, 116.805], ["M9", 217.288, 118.405], ["M9", 217.288, 120.005], ["M9", 217.288, 121.605], ["M9", 217.288, 123.205], ["M9", 217.288, 124.805], ["M9", 217.288, 126.405], ["M9", 217.288, 162.005], ["M9", 217.288, 163.805], ["M9", 217.288, 165.605], ["M9", 217.288, 167.405], ["M9", 217.288, 169.205], ["M9", 217.288, 171.005], ["M9", 217.288, 172.805], ["M9", 217.288, 174.605], ["M9", 217.288, 176.405], ["M9", 217.288, 212.005], ["M9", 217.288, 213.805], ["M9", 217.288, 215.605], ["M9", 217.288, 217.405], ["M9", 217.288, 219.205], ["M9", 217.288, 221.005], ["M9", 217.288, 222.805], ["M9", 217.288, 224.605], ["M9", 217.288, 226.405], ["M9", 259.192, 12.005], ["M9", 259.192, 13.805], ["M9", 259.192, 15.605], ["M9", 259.192, 17.405], ["M9", 259.192, 19.205], ["M9", 259.192, 21.005], ["M9", 259.192, 22.805], ["M9", 259.192, 24.605], ["M9", 259.192, 26.405], ["M9", 259.192, 62.005], ["M9", 259.192, 63.605], ["M9", 259.192, 65.205], ["M9", 259.192, 66.805], ["M9", 259.192, 68.405], ["M9", 259.192, 70.005], ["M9", 259.192, 71.605], ["M9", 259.192, 73.205], ["M9", 259.192, 74.805], ["M9", 259.192, 76.405], ["M9", 259.192, 112.005], ["M9", 259.192, 113.605], ["M9", 259.192, 115.205], ["M9", 259.192, 116.805], ["M9", 259.192, 118.405], ["M9", 259.192, 120.005], ["M9", 259.192, 121.605], ["M9", 259.192, 123.205], ["M9", 259.192, 124.805], ["M9", 259.192, 126.405], ["M9", 259.192, 162.005], ["M9", 259.192, 163.805], ["M9", 259.192, 165.605], ["M9", 259.192, 167.405], ["M9", 259.192, 169.205], ["M9", 259.192, 171.005], ["M9", 259.192, 172.805], ["M9", 259.192, 174.605], ["M9", 259.192, 176.405], ["M9", 259.192, 212.005], ["M9", 259.192, 213.805], ["M9", 259.192, 215.605], ["M9", 259.192, 217.405], ["M9", 259.192, 219.205], ["M9", 259.192, 221.005], ["M9", 259.192, 222.805], ["M9", 259.192, 224.605], ["M9", 259.192, 226.405], ["M9", 266.050, 12.005], ["M9", 266.050, 13.805], ["M9", 266.050, 15.605], ["M9", 266.050, 17.405], ["M9", 266.050, 19.205], ["M9", 266.050, 21.005], ["M9", 266.050, 22.805], ["M9", 266.050, 24.605], ["M9", 266.050, 26.405], ["M9", 266.050, 62.005], ["M9", 266.050, 63.605], ["M9", 266.050, 65.205], ["M9", 266.050, 66.805], ["M9", 266.050, 68.405], ["M9", 266.050, 70.005], ["M9", 266.050, 71.605], ["M9", 266.050, 73.205], ["M9", 266.050, 74.805], ["M9", 266.050, 76.405], ["M9", 266.050, 112.005], ["M9", 266.050, 113.605], ["M9", 266.050, 115.205], ["M9", 266.050, 116.805], ["M9", 266.050, 118.405], ["M9", 266.050, 120.005], ["M9", 266.050, 121.605], ["M9", 266.050, 123.205], ["M9", 266.050, 124.805], ["M9", 266.050, 126.405], ["M9", 266.050, 162.005], ["M9", 266.050, 163.805], ["M9", 266.050, 165.605], ["M9", 266.050, 167.405], ["M9", 266.050, 169.205], ["M9", 266.050, 171.005], ["M9", 266.050, 172.805], ["M9", 266.050, 174.605], ["M9", 266.050, 176.405], ["M9", 266.050, 212.005], ["M9", 266.050, 213.805], ["M9", 266.050, 215.605], ["M9", 266.050, 217.405], ["M9", 266.050, 219.205], ["M9", 266.050, 221.005], ["M9", 266.050, 222.805], ["M9", 266.050, 224.605], ["M9", 266.050, 226.405], ["M9", 272.827, 12.005], ["M9", 272.827, 13.805], ["M9", 272.827, 15.605], ["M9", 272.827, 17.405], ["M9", 272.827, 19.205], ["M9", 272.827, 21.005], ["M9", 272.827, 22.805], ["M9", 272.827, 24.605], ["M9", 272.827, 26.405], ["M9", 272.827, 62.005], ["M9", 272.827, 63.605], ["M9", 272.827, 65.205], ["M9", 272.827, 66.805], ["M9", 272.827, 68.405], ["M9", 272.827, 70.005], ["M9", 272.827, 71.605], ["M9", 272.827, 73.205], ["M9", 272.827, 74.805], ["M9", 272.827, 76.405], ["M9", 272.827, 112.005], ["M9", 272.827, 113.605], ["M9", 272.827, 115.205], ["M9", 272.827, 116.805], ["M9", 272.827, 118.405], ["M9", 272.827, 120.005], ["M9", 272.827, 121.605], ["M9", 272.827, 123.205], ["M9", 272.827, 124.805], ["M9", 272.827, 126.405], ["M9", 272.827, 162.005], ["M9", 272.827, 163.805], ["M9", 272.827, 165.605], ["M9", 272.827, 167.405], ["M9", 272.827, 169.205], ["M9", 272.827, 171.005], ["M9", 272.827, 172.805], ["M9", 272.827, 174.605], ["M9", 272.827, 176.405], ["M9", 272.827, 212.005], ["M9", 272.827, 213.805], ["M9", 272.827, 215.605], ["M9", 272.827, 217.405], ["M9", 272.827, 219.205], ["M9", 272.827, 221.005], ["M9", 272.827, 222.805], ["M9", 272.827, 224.605], ["M9", 272.827, 226.405], ["M9", 307.954, 12.005], ["M9", 307.954, 13.805], ["M9", 307.954, 15.605], ["M9", 307.954, 17.405], ["M9", 307.954, 19.205], ["M9", 307.954, 21.005], ["M9", 307.954, 22.805], ["M9", 307.954, 24.605], ["M9", 307.954, 26.405], ["M9", 307.954, 62.005], ["M9", 307.954, 63.605], ["M9", 307.954, 65.205], ["M9", 307.954, 66.805], ["M9", 307.954, 68.405], ["M9", 307.954, 70.005], ["M9", 307.954, 71.605], ["M9", 307.954, 73.205], ["M9", 307.954, 74.805], ["M9", 307.954, 76.405], ["M9", 307.954, 112.005], ["M9", 307.954, 113.605], ["M9", 307.954, 115.205], ["M9", 307.954, 116.805], ["M9", 307.954, 118.405], ["M9", 307.954, 120.005], ["M9", 307.954, 121.605], ["M9", 307.954, 123.205], ["M9", 307.954, 124.805], ["M9", 307.954, 126.405], ["M9", 307.954, 162.005], ["M9", 307.954, 163.805], ["M9", 307.954, 165.605], ["M9", 307.954, 167.405], ["M9", 307.954, 169.205], ["M9", 307.954, 171.005], ["M9", 307.954, 172.805], ["M9", 307.954, 174.605], ["M9", 307.954, 176.405], ["M9", 307.954, 212.005], ["M9", 307.954, 213.805], ["M9", 307.954, 215.605], ["M9", 307.954, 217.405], ["M9", 307.954, 219.205], ["M9", 307.954, 221.005], ["M9", 307.954, 222.805], ["M9", 307.954, 224.605], ["M9", 307.954, 226.405], ["M9", 314.812, 12.005], ["M9", 314.812, 13.805], ["M9", 314.812, 15.605], ["M9", 314.812, 17.405], ["M9", 314.812, 19.205], ["M9", 314.812, 21.005], ["M9", 314.812, 22.805], ["M9", 314.812, 24.605], ["M9", 314.812, 26.405], ["M9", 314.812, 62.005], ["M9", 314.812, 63.605], ["M9", 314.812, 65.205], ["M9", 314.812, 66.805], ["M9", 314.812, 68.405], ["M9", 314.812, 70.005], ["M9", 314.812, 71.605], ["M9", 314.812, 73.205], ["M9", 314.812, 74.805], ["M9", 314.812, 76.405], ["M9", 314.812, 112.005], ["M9", 314.812, 113.605], ["M9", 314.812, 115.205], ["M9", 314.812, 116.805], ["M9", 314.812, 118.405], ["M9", 314.812, 120.005], ["M9", 314.812, 121.605], ["M9", 314.812, 123.205], ["M9", 314.812, 124.805], ["M9", 314.812, 126.405], ["M9", 314.812, 162.005], ["M9", 314.812, 163.805], ["M9", 314.812, 165.605], ["M9", 314.812, 167.405], ["M9", 314.812, 169.205], ["M9", 314.812, 171.005], ["M9", 314.812, 172.805], ["M9", 314.812, 174.605], ["M9", 314.812, 176.405], ["M9", 314.812, 212.005], ["M9", 314.812, 213.805], ["M9", 314.812, 215.605], ["M9", 314.812, 217.405], ["M9", 314.812, 219.205], ["M9", 314.812, 221.005], ["M9", 314.812, 222.805], ["M9", 314.812, 224.605], ["M9", 314.812, 226.405], ["M9", 321.589, 12.005], ["M9", 321.589, 13.805], ["M9", 321.589, 15.605], ["M9", 321.589, 17.405], ["M9", 321.589, 19.205], ["M9", 321.589, 21.005], ["M9", 321.589, 22.805], ["M9", 321.589, 24.605], ["M9", 321.589, 26.405], ["M9", 321.589, 62.005], ["M9", 321.589, 63.605], ["M9", 321.589, 65.205], ["M9", 321.589, 66.805], ["M9", 321.589, 68.405], ["M9", 321.589, 70.005], ["M9", 321.589, 71.605], ["M9", 321.589, 73.205], ["M9", 321.589, 74.805], ["M9", 321.589, 76.405], ["M9", 321.589, 112.005], ["M9", 321.589, 113.605], ["M9", 321.589, 115.205], ["M9", 321.589, 116.805], ["M9", 321.589, 118.405], ["M9", 321.589, 120.005], ["M9", 321.589, 121.605], ["M9", 321.589, 123.205], ["M9", 321.589, 124.805], ["M9", 321.589, 126.405], ["M9", 321.589, 162.005], ["M9", 321.589, 163.805], ["M9", 321.589, 165.605], ["M9", 321.589, 167.405], ["M9", 321.589, 169.205], ["M9", 321.589, 171.005], ["M9", 321.589, 172.805], ["M9", 321.589, 174.605], ["M9", 321.589, 176.405], ["M9", 321.589, 212.005], ["M9", 321.589, 213.805], ["M9", 321.589, 215.605], ["M9", 321.589, 217.405], ["M9", 321.589, 219.205], ["M9", 321.589, 221.005], ["M9", 321.589, 222.805], ["M9", 321.589, 224.605], ["M9", 321.589, 226.405]]
