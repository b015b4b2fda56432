# Feed points with both bump grids 0 um east and 37.5 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 38.676, 20.070], ["M9", 38.676, 20.481], ["M9", 38.676, 20.891], ["M9", 38.676, 21.302], ["M9", 38.676, 21.712], ["M9", 38.676, 22.123], ["M9", 38.676, 22.533], ["M9", 38.676, 22.944], ["M9", 38.676, 23.354], ["M9", 38.676, 23.765], ["M9", 38.676, 24.175], ["M9", 38.676, 24.586], ["M9", 38.676, 24.996], ["M9", 38.676, 25.407], ["M9", 38.676, 25.817], ["M9", 38.676, 26.228], ["M9", 38.676, 26.638], ["M9", 38.676, 27.049], ["M9", 38.676, 27.459], ["M9", 38.676, 27.870], ["M9", 38.676, 28.281], ["M9", 38.676, 28.691], ["M9", 38.676, 29.102], ["M9", 38.676, 29.512], ["M9", 38.676, 29.923], ["M9", 38.676, 30.333], ["M9", 38.676, 30.744], ["M9", 38.676, 31.154], ["M9", 38.676, 31.565], ["M9", 38.676, 31.975], ["M9", 38.676, 32.386], ["M9", 38.676, 32.796], ["M9", 38.676, 33.207], ["M9", 38.676, 33.617], ["M9", 38.676, 34.028], ["M9", 38.676, 34.438], ["M9", 38.676, 34.849], ["M9", 38.676, 35.259], ["M9", 38.676, 35.670], ["M9", 38.676, 70.070], ["M9", 38.676, 70.481], ["M9", 38.676, 70.891], ["M9", 38.676, 71.302], ["M9", 38.676, 71.712], ["M9", 38.676, 72.123], ["M9", 38.676, 72.533], ["M9", 38.676, 72.944], ["M9", 38.676, 73.354], ["M9", 38.676, 73.765], ["M9", 38.676, 74.175], ["M9", 38.676, 74.586], ["M9", 38.676, 74.996], ["M9", 38.676, 75.407], ["M9", 38.676, 75.817], ["M9", 38.676, 76.228], ["M9", 38.676, 76.638], ["M9", 38.676, 77.049], ["M9", 38.676, 77.459], ["M9", 38.676, 77.870], ["M9", 38.676, 78.281], ["M9", 38.676, 78.691], ["M9", 38.676, 79.102], ["M9", 38.676, 79.512], ["M9", 38.676, 79.923], ["M9", 38.676, 80.333], ["M9", 38.676, 80.744], ["M9", 38.676, 81.154], ["M9", 38.676, 81.565], ["M9", 38.676, 81.975], ["M9", 38.676, 82.386], ["M9", 38.676, 82.796], ["M9", 38.676, 83.207], ["M9", 38.676, 83.617], ["M9", 38.676, 84.028], ["M9", 38.676, 84.438], ["M9", 38.676, 84.849], ["M9", 38.676, 85.259], ["M9", 38.676, 85.670], ["M9", 38.676, 120.070], ["M9", 38.676, 120.470], ["M9", 38.676, 120.870], ["M9", 38.676, 121.270], ["M9", 38.676, 121.670], ["M9", 38.676, 122.070], ["M9", 38.676, 122.470], ["M9", 38.676, 122.870], ["M9", 38.676, 123.270], ["M9", 38.676, 123.670], ["M9", 38.676, 124.070], ["M9", 38.676, 124.470], ["M9", 38.676, 124.870], ["M9", 38.676, 125.270], ["M9", 38.676, 125.670], ["M9", 38.676, 126.070], ["M9", 38.676, 126.470], ["M9", 38.676, 126.870], ["M9", 38.676, 127.270], ["M9", 38.676, 127.670], ["M9", 38.676, 128.070], ["M9", 38.676, 128.470], ["M9", 38.676, 128.870], ["M9", 38.676, 129.270], ["M9", 38.676, 129.670], ["M9", 38.676, 130.070], ["M9", 38.676, 130.470], ["M9", 38.676, 130.870], ["M9", 38.676, 131.270], ["M9", 38.676, 131.670], ["M9", 38.676, 132.070], ["M9", 38.676, 132.470], ["M9", 38.676, 132.870], ["M9", 38.676, 133.270], ["M9", 38.676, 133.670], ["M9", 38.676, 134.070], ["M9", 38.676, 134.470], ["M9", 38.676, 134.870], ["M9", 38.676, 135.270], ["M9", 38.676, 135.670], ["M9", 38.676, 170.070], ["M9", 38.676, 170.470], ["M9", 38.676, 170.870], ["M9", 38.676, 171.270], ["M9", 38.676, 171.670], ["M9", 38.676, 172.070], ["M9", 38.676, 172.470], ["M9", 38.676, 172.870], ["M9", 38.676, 173.270], ["M9", 38.676, 173.670], ["M9", 38.676, 174.070], ["M9", 38.676, 174.470], ["M9", 38.676, 174.870], ["M9", 38.676, 175.270], ["M9", 38.676, 175.670], ["M9", 38.676, 176.070], ["M9", 38.676, 176.470], ["M9", 38.676, 176.870], ["M9", 38.676, 177.270], ["M9", 38.676, 177.670], ["M9", 38.676, 178.070], ["M9", 38.676, 178.470], ["M9", 38.676, 178.870], ["M9", 38.676, 179.270], ["M9", 38.676, 179.670], ["M9", 38.676, 180.070], ["M9", 38.676, 180.470], ["M9", 38.676, 180.870], ["M9", 38.676, 181.270], ["M9", 38.676, 181.670], ["M9", 38.676, 182.070], ["M9", 38.676, 182.470], ["M9", 38.676, 182.870], ["M9", 38.676, 183.270], ["M9", 38.676, 183.670], ["M9", 38.676, 184.070], ["M9", 38.676, 184.470], ["M9", 38.676, 184.870], ["M9", 38.676, 185.270], ["M9", 38.676, 185.670], ["M9", 85.236, 20.070], ["M9", 85.236, 20.481], ["M9", 85.236, 20.891], ["M9", 85.236, 21.302], ["M9", 85.236, 21.712], ["M9", 85.236, 22.123], ["M9", 85.236, 22.533], ["M9", 85.236, 22.944], ["M9", 85.236, 23.354], ["M9", 85.236, 23.765], ["M9", 85.236, 24.175], ["M9", 85.236, 24.586], ["M9", 85.236, 24.996], ["M9", 85.236, 25.407], ["M9", 85.236, 25.817], ["M9", 85.236, 26.228], ["M9", 85.236, 26.638], ["M9", 85.236, 27.049], ["M9", 85.236, 27.459], ["M9", 85.236, 27.870], ["M9", 85.236, 28.281], ["M9", 85.236, 28.691], ["M9", 85.236, 29.102], ["M9", 85.236, 29.512], ["M9", 85.236, 29.923], ["M9", 85.236, 30.333], ["M9", 85.236, 30.744], ["M9", 85.236, 31.154], ["M9", 85.236, 31.565], ["M9", 85.236, 31.975], ["M9", 85.236, 32.386], ["M9", 85.236, 32.796], ["M9", 85.236, 33.207], ["M9", 85.236, 33.617], ["M9", 85.236, 34.028], ["M9", 85.236, 34.438], ["M9", 85.236, 34.849], ["M9", 85.236, 35.259], ["M9", 85.236, 35.670], ["M9", 85.236, 70.070], ["M9", 85.236, 70.481], ["M9", 85.236, 70.891], ["M9", 85.236, 71.302], ["M9", 85.236, 71.712], ["M9", 85.236, 72.123], ["M9", 85.236, 72.533], ["M9", 85.236, 72.944], ["M9", 85.236, 73.354], ["M9", 85.236, 73.765], ["M9", 85.236, 74.175], ["M9", 85.236, 74.586], ["M9", 85.236, 74.996], ["M9", 85.236, 75.407], ["M9", 85.236, 75.817], ["M9", 85.236, 76.228], ["M9", 85.236, 76.638], ["M9", 85.236, 77.049], ["M9", 85.236, 77.459], ["M9", 85.236, 77.870], ["M9", 85.236, 78.281], ["M9", 85.236, 78.691], ["M9", 85.236, 79.102], ["M9", 85.236, 79.512], ["M9", 85.236, 79.923], ["M9", 85.236, 80.333], ["M9", 85.236, 80.744], ["M9", 85.236, 81.154], ["M9", 85.236, 81.565], ["M9", 85.236, 81.975], ["M9", 85.236, 82.386], ["M9", 85.236, 82.796], ["M9", 85.236, 83.207], ["M9", 85.236, 83.617], ["M9", 85.236, 84.028], ["M9", 85.236, 84.438], ["M9", 85.236, 84.849], ["M9", 85.236, 85.259], ["M9", 85.236, 85.670], ["M9", 85.236, 120.070], ["M9", 85.236, 120.470], ["M9", 85.236, 120.870], ["M9", 85.236, 121.270], ["M9", 85.236, 121.670], ["M9", 85.236, 122.070], ["M9", 85.236, 122.470], ["M9", 85.236, 122.870], ["M9", 85.236, 123.270], ["M9", 85.236, 123.670], ["M9", 85.236, 124.070], ["M9", 85.236, 124.470], ["M9", 85.236, 124.870], ["M9", 85.236, 125.270], ["M9", 85.236, 125.670], ["M9", 85.236, 126.070], ["M9", 85.236, 126.470], ["M9", 85.236, 126.870], ["M9", 85.236, 127.270], ["M9", 85.236, 127.670], ["M9", 85.236, 128.070], ["M9", 85.236, 128.470], ["M9", 85.236, 128.870], ["M9", 85.236, 129.270], ["M9", 85.236, 129.670], ["M9", 85.236, 130.070], ["M9", 85.236, 130.470], ["M9", 85.236, 130.870], ["M9", 85.236, 131.270], ["M9", 85.236, 131.670], ["M9", 85.236, 132.070], ["M9", 85.236, 132.470], ["M9", 85.236, 132.870], ["M9", 85.236, 133.270], ["M9", 85.236, 133.670], ["M9", 85.236, 134.070], ["M9", 85.236, 134.470], ["M9", 85.236, 134.870], ["M9", 85.236, 135.270], ["M9", 85.236, 135.670], ["M9", 85.236, 170.070], ["M9", 85.236, 170.470], ["M9", 85.236, 170.870], ["M9", 85.236, 171.270], ["M9", 85.236, 171.670], ["M9", 85.236, 172.070], ["M9", 85.236, 172.470], ["M9", 85.236, 172.870], ["M9", 85.236, 173.270], ["M9", 85.236, 173.670], ["M9", 85.236, 174.070], ["M9", 85.236, 174.470], ["M9", 85.236, 174.870], ["M9", 85.236, 175.270], ["M9", 85.236, 175.670], ["M9", 85.236, 176.070], ["M9", 85.236, 176.470], ["M9", 85.236, 176.870], ["M9", 85.236, 177.270], ["M9", 85.236, 177.670], ["M9", 85.236, 178.070], ["M9", 85.236, 178.470], ["M9", 85.236, 178.870], ["M9", 85.236, 179.270], ["M9", 85.236, 179.670], ["M9", 85.236, 180.070], ["M9", 85.236, 180.470], ["M9", 85.236, 180.870], ["M9", 85.236, 181.270], ["M9", 85.236, 181.670], ["M9", 85.236, 182.070], ["M9", 85.236, 182.470], ["M9", 85.236, 182.870], ["M9", 85.236, 183.270], ["M9", 85.236, 183.670], ["M9", 85.236, 184.070], ["M9", 85.236, 184.470], ["M9", 85.236, 184.870], ["M9", 85.236, 185.270], ["M9", 85.236, 185.670], ["M9", 98.027, 20.670], ["M9", 98.027, 22.270], ["M9", 98.027, 23.870], ["M9", 98.027, 25.470], ["M9", 98.027, 27.070], ["M9", 98.027, 28.670], ["M9", 98.027, 30.270], ["M9", 98.027, 31.870], ["M9", 98.027, 33.470], ["M9", 98.027, 35.070], ["M9", 98.027, 70.670], ["M9", 98.027, 72.270], ["M9", 98.027, 73.870], ["M9", 98.027, 75.470], ["M9", 98.027, 77.070], ["M9", 98.027, 78.670], ["M9", 98.027, 80.270], ["M9", 98.027, 81.870], ["M9", 98.027, 83.470], ["M9", 98.027, 85.070], ["M9", 98.027, 120.670], ["M9", 98.027, 122.470], ["M9", 98.027, 124.270], ["M9", 98.027, 126.070], ["M9", 98.027, 127.870], ["M9", 98.027, 129.670], ["M9", 98.027, 131.470], ["M9", 98.027, 133.270], ["M9", 98.027, 135.070], ["M9", 98.027, 170.670], ["M9", 98.027, 172.470], ["M9", 98.027, 174.270], ["M9", 98.027, 176.070], ["M9", 98.027, 177.870], ["M9", 98.027, 179.670], ["M9", 98.027, 181.470], ["M9", 98.027, 183.270], ["M9", 98.027, 185.070], ["M9", 137.992, 20.670], ["M9", 137.992, 22.270], ["M9", 137.992, 23.870], ["M9", 137.992, 25.470], ["M9", 137.992, 27.070], ["M9", 137.992, 28.670], ["M9", 137.992, 30.270], ["M9", 137.992, 31.870], ["M9", 137.992, 33.470], ["M9", 137.992, 35.070], ["M9", 137.992, 70.670], ["M9", 137.992, 72.270], ["M9", 137.992, 73.870], ["M9", 137.992, 75.470], ["M9", 137.992, 77.070], ["M9", 137.992, 78.670], ["M9", 137.992, 80.270], ["M9", 137.992, 81.870], ["M9", 137.992, 83.470], ["M9", 137.992, 85.070], ["M9", 137.992, 120.670], ["M9", 137.992, 122.470], ["M9", 137.992, 124.270], ["M9", 137.992, 126.070], ["M9", 137.992, 127.870], ["M9", 137.992, 129.670], ["M9", 137.992, 131.470], ["M9", 137.992, 133.270], ["M9", 137.992, 135.070], ["M9", 137.992, 170.670], ["M9", 137.992, 172.470], ["M9", 137.992, 174.270], ["M9", 137.992, 176.070], ["M9", 137.992, 177.870], ["M9", 137.992, 179.670], ["M9", 137.992, 181.470], ["M9", 137.992, 183.270], ["M9", 137.992, 185.070], ["M9", 144.792, 20.670], ["M9", 144.792, 22.270], ["M9", 144.792, 23.870], ["M9", 144.792, 25.470], ["M9", 144.792, 27.070], ["M9", 144.792, 28.670], ["M9", 144.792, 30.270], ["M9", 144.792, 31.870], ["M9", 144.792, 33.470], ["M9", 144.792, 35.070], ["M9", 144.792, 70.670], ["M9", 144.792, 72.270], ["M9", 144.792, 73.870], ["M9", 144.792, 75.470], ["M9", 144.792, 77.070], ["M9", 144.792, 78.670], ["M9", 144.792, 80.270], ["M9", 144.792, 81.870], ["M9", 144.792, 83.470], ["M9", 144.792, 85.070], ["M9", 144.792, 120.670], ["M9", 144.792, 122.470], ["M9", 144.792, 124.270], ["M9", 144.792, 126.070], ["M9", 144.792, 127.870], ["M9", 144.792, 129.670], ["M9", 144.792, 131.470], ["M9", 144.792, 133.270], ["M9", 144.792, 135.070], ["M9", 144.792, 170.670], ["M9", 144.792, 172.470], ["M9", 144.792, 174.270], ["M9", 144.792, 176.070], ["M9", 144.792, 177.870], ["M9", 144.792, 179.670], ["M9", 144.792, 181.470], ["M9", 144.792, 183.270], ["M9", 144.792, 185.070], ["M9", 185.885, 20.670], ["M9", 185.885, 22.270], ["M9", 185.885, 23.870], ["M9", 185.885, 25.470], ["M9", 185.885, 27.070], ["M9", 185.885, 28.670], ["M9", 185.885, 30.270], ["M9", 185.885, 31.870], ["M9", 185.885, 33.470], ["M9", 185.885, 35.070], ["M9", 185.885, 70.670], ["M9", 185.885, 72.270], ["M9", 185.885, 73.870], ["M9", 185.885, 75.470], ["M9", 185.885, 77.070], ["M9", 185.885, 78.670], ["M9", 185.885, 80.270], ["M9", 185.885, 81.870], ["M9", 185.885, 83.470], ["M9", 185.885, 85.070], ["M9", 185.885, 120.670], ["M9", 185.885, 122.470], ["M9", 185.885, 124.270], ["M9", 185.885, 126.070], ["M9", 185.885, 127.870], ["M9", 185.885, 129.670], ["M9", 185.885, 131.470], ["M9", 185.885, 133.270], ["M9", 185.885, 135.070], ["M9", 185.885, 170.670], ["M9", 185.885, 172.470], ["M9", 185.885, 174.270], ["M9", 185.885, 176.070], ["M9", 185.885, 177.870], ["M9", 185.885, 179.670], ["M9", 185.885, 181.470], ["M9", 185.885, 183.270], ["M9", 185.885, 185.070], ["M9", 192.662, 20.670], ["M9", 192.662, 22.270], ["M9", 192.662, 23.870], ["M9", 192.662, 25.470], ["M9", 192.662, 27.070], ["M9", 192.662, 28.670], ["M9", 192.662, 30.270], ["M9", 192.662, 31.870], ["M9", 192.662, 33.470], ["M9", 192.662, 35.070], ["M9", 192.662, 70.670], ["M9", 192.662, 72.270], ["M9", 192.662, 73.870], ["M9", 192.662, 75.470], ["M9", 192.662, 77.070], ["M9", 192.662, 78.670], ["M9", 192.662, 80.270], ["M9", 192.662, 81.870], ["M9", 192.662, 83.470], ["M9", 192.662, 85.070], ["M9", 192.662, 120.670], ["M9", 192.662, 122.470], ["M9", 192.662, 124.270], ["M9", 192.662, 126.070], ["M9", 192.662, 127.870], ["M9", 192.662, 129.670], ["M9", 192.662, 131.470], ["M9", 192.662, 133.270], ["M9", 192.662, 135.070], ["M9", 192.662, 170.670], ["M9", 192.662, 172.470], ["M9", 192.662, 174.270], ["M9", 192.662, 176.070], ["M9", 192.662, 177.870], ["M9", 192.662, 179.670], ["M9", 192.662, 181.470], ["M9", 192.662, 183.270], ["M9", 192.662, 185.070], ["M9", 199.236, 20.070], ["M9", 199.236, 20.481], ["M9", 199.236, 20.891], ["M9", 199.236, 21.302], ["M9", 199.236, 21.712], ["M9", 199.236, 22.123], ["M9", 199.236, 22.533], ["M9", 199.236, 22.944], ["M9", 199.236, 23.354], ["M9", 199.236, 23.765], ["M9", 199.236, 24.175], ["M9", 199.236, 24.586], ["M9", 199.236, 24.996], ["M9", 199.236, 25.407], ["M9", 199.236, 25.817], ["M9", 199.236, 26.228], ["M9", 199.236, 26.638], ["M9", 199.236, 27.049], ["M9", 199.236, 27.459], ["M9", 199.236, 27.870], ["M9", 199.236, 28.281], ["M9", 199.236, 28.691], ["M9", 199.236, 29.102], ["M9", 199.236, 29.512], ["M9", 199.236, 29.923], ["M9", 199.236, 30.333], ["M9", 199.236, 30.744], ["M9", 199.236, 31.154], ["M9", 199.236, 31.565], ["M9", 199.236, 31.975], ["M9", 199.236, 32.386], ["M9", 199.236, 32.796], ["M9", 199.236, 33.207], ["M9", 199.236, 33.617], ["M9", 199.236, 34.028], ["M9", 199.236, 34.438], ["M9", 199.236, 34.849], ["M9", 199.236, 35.259], ["M9", 199.236, 35.670], ["M9", 199.236, 70.070], ["M9", 199.236, 70.481], ["M9", 199.236, 70.891], ["M9", 199.236, 71.302], ["M9", 199.236, 71.712], ["M9", 199.236, 72.123], ["M9", 199.236, 72.533], ["M9", 199.236, 72.944], ["M9", 199.236, 73.354], ["M9", 199.236, 73.765], ["M9", 199.236, 74.175], ["M9", 199.236, 74.586], ["M9", 199.236, 74.996], ["M9", 199.236, 75.407], ["M9", 199.236, 75.817], ["M9", 199.236, 76.228], ["M9", 199.236, 76.638], ["M9", 199.236, 77.049], ["M9", 199.236, 77.459], ["M9", 199.236, 77.870], ["M9", 199.236, 78.281], ["M9", 199.236, 78.691], ["M9", 199.236, 79.102], ["M9", 199.236, 79.512], ["M9", 199.236, 79.923], ["M9", 199.236, 80.333], ["M9", 199.236, 80.744], ["M9", 199.236, 81.154], ["M9", 199.236, 81.565], ["M9", 199.236, 81.975], ["M9", 199.236, 82.386], ["M9", 199.236, 82.796], ["M9", 199.236, 83.207], ["M9", 199.236, 83.617], ["M9", 199.236, 84.028], ["M9", 199.236, 84.438], ["M9", 199.236, 84.849], ["M9", 199.236, 85.259], ["M9", 199.236, 85.670], ["M9", 199.236, 120.070], ["M9", 199.236, 120.470], ["M9", 199.236, 120.870], ["M9", 199.236, 121.270], ["M9", 199.236, 121.670], ["M9", 199.236, 122.070], ["M9", 199.236, 122.470], ["M9", 199.236, 122.870], ["M9", 199.236, 123.270], ["M9", 199.236, 123.670], ["M9", 199.236, 124.070], ["M9", 199.236, 124.470], ["M9", 199.236, 124.870], ["M9", 199.236, 125.270], ["M9", 199.236, 125.670], ["M9", 199.236, 126.070], ["M9", 199.236, 126.470], ["M9", 199.236, 126.870], ["M9", 199.236, 127.270], ["M9", 199.236, 127.670], ["M9", 199.236, 128.070], ["M9", 199.236, 128.470], ["M9", 199.236, 128.870], ["M9", 199.236, 129.270], ["M9", 199.236, 129.670], ["M9", 199.236, 130.070], ["M9", 199.236, 130.470], ["M9", 199.236, 130.870], ["M9", 199.236, 131.270], ["M9", 199.236, 131.670], ["M9", 199.236, 132.070], ["M9", 199.236, 132.470], ["M9", 199.236, 132.870], ["M9", 199.236, 133.270], ["M9", 199.236, 133.670], ["M9", 199.236, 134.070], ["M9", 199.236, 134.470], ["M9", 199.236, 134.870], ["M9", 199.236, 135.270], ["M9", 199.236, 135.670], ["M9", 199.236, 170.070], ["M9", 199.236, 170.470], ["M9", 199.236, 170.870], ["M9", 199.236, 171.270], ["M9", 199.236, 171.670], ["M9", 199.236, 172.070], ["M9", 199.236, 172.470], ["M9", 199.236, 172.870], ["M9", 199.236, 173.270], ["M9", 199.236, 173.670], ["M9", 199.236, 174.070], ["M9", 199.236, 174.470], ["M9", 199.236, 174.870], ["M9", 199.236, 175.270], ["M9", 199.236, 175.670], ["M9", 199.236, 176.070], ["M9", 199.236, 176.470], ["M9", 199.236, 176.870], ["M9", 199.236, 177.270], ["M9", 199.236, 177.670], ["M9", 199.236, 178.070], ["M9", 199.236, 178.470], ["M9", 199.236, 178.870], ["M9", 199.236, 179.270], ["M9", 199.236, 179.670], ["M9", 199.236, 180.070], ["M9", 199.236, 180.470], ["M9", 199.236, 180.870], ["M9", 199.236, 181.270], ["M9", 199.236, 181.670], ["M9", 199.236, 182.070], ["M9", 199.236, 182.470], ["M9", 199.236, 182.870], ["M9", 199.236, 183.270], ["M9", 199.236, 183.670], ["M9", 199.236, 184.070], ["M9", 199.236, 184.470], ["M9", 199.236, 184.870], ["M9", 199.236, 185.270], ["M9", 199.236, 185.670], ["M9", 239.210, 20.670], ["M9", 239.210, 22.270], ["M9", 239.210, 23.870], ["M9", 239.210, 25.470], ["M9", 239.210, 27.070], ["M9", 239.210, 28.670], ["M9", 239.210, 30.270], ["M9", 239.210, 31.870], ["M9", 239.210, 33.470], ["M9", 239.210, 35.070], ["M9", 239.210, 70.670], ["M9", 239.210, 72.270], ["M9", 239.210, 73.870], ["M9", 239.210, 75.470], ["M9", 239.210, 77.070], ["M9", 239.210, 78.670], ["M9", 239.210, 80.270], ["M9", 239.210, 81.870], ["M9", 239.210, 83.470], ["M9", 239.210, 85.070], ["M9", 239.210, 120.670], ["M9", 239.210, 122.470], ["M9", 239.210, 124.270], ["M9", 239.210, 126.070], ["M9", 239.210, 127.870], ["M9", 239.210, 129.670], ["M9", 239.210, 131.470], ["M9", 239.210, 133.270], ["M9", 239.210, 135.070], ["M9", 239.210, 170.670], ["M9", 239.210, 172.470], ["M9", 239.210, 174.270], ["M9", 239.210, 176.070], ["M9", 239.210, 177.870], ["M9", 239.210, 179.670], ["M9", 239.210, 181.470], ["M9", 239.210, 183.270], ["M9", 239.210, 185.070], ["M9", 245.716, 20.070], ["M9", 245.716, 20.481], ["M9", 245.716, 20.891], ["M9", 245.716, 21.302], ["M9", 245.716, 21.712], ["M9", 245.716, 22.123], ["M9", 245.716, 22.533], ["M9", 245.716, 22.944], ["M9", 245.716, 23.354], ["M9", 245.716, 23.765], ["M9", 245.716, 24.175], ["M9", 245.716, 24.586], ["M9", 245.716, 24.996], ["M9", 245.716, 25.407], ["M9", 245.716, 25.817], ["M9", 245.716, 26.228], ["M9", 245.716, 26.638], ["M9", 245.716, 27.049], ["M9", 245.716, 27.459], ["M9", 245.716, 27.870], ["M9", 245.716, 28.281], ["M9", 245.716, 28.691], ["M9", 245.716, 29.102], ["M9", 245.716, 29.512], ["M9", 245.716, 29.923], ["M9", 245.716, 30.333], ["M9", 245.716, 30.744], ["M9", 245.716, 31.154], ["M9", 245.716, 31.565], ["M9", 245.716, 31.975], ["M9", 245.716, 32.386], ["M9", 245.716, 32.796], ["M9", 245.716, 33.207], ["M9", 245.716, 33.617], ["M9", 245.716, 34.028], ["M9", 245.716, 34.438], ["M9", 245.716, 34.849], ["M9", 245.716, 35.259], ["M9", 245.716, 35.670], ["M9", 245.716, 70.070], ["M9", 245.716, 70.481], ["M9", 245.716, 70.891], ["M9", 245.716, 71.302], ["M9", 245.716, 71.712], ["M9", 245.716, 72.123], ["M9", 245.716, 72.533], ["M9", 245.716, 72.944], ["M9", 245.716, 73.354], ["M9", 245.716, 73.765], ["M9", 245.716, 74.175], ["M9", 245.716, 74.586], ["M9", 245.716, 74.996], ["M9", 245.716, 75.407], ["M9", 245.716, 75.817], ["M9", 245.716, 76.228], ["M9", 245.716, 76.638], ["M9", 245.716, 77.049], ["M9", 245.716, 77.459], ["M9", 245.716, 77.870], ["M9", 245.716, 78.281], ["M9", 245.716, 78.691], ["M9", 245.716, 79.102], ["M9", 245.716, 79.512], ["M9", 245.716, 79.923], ["M9", 245.716, 80.333], ["M9", 245.716, 80.744], ["M9", 245.716, 81.154], ["M9", 245.716, 81.565], ["M9", 245.716, 81.975], ["M9", 245.716, 82.386], ["M9", 245.716, 82.796], ["M9", 245.716, 83.207], ["M9", 245.716, 83.617], ["M9", 245.716, 84.028], ["M9", 245.716, 84.438], ["M9", 245.716, 84.849], ["M9", 245.716, 85.259], ["M9", 245.716, 85.670], ["M9", 245.716, 120.070], ["M9", 245.716, 120.470], ["M9", 245.716, 120.870], ["M9", 245.716, 121.270], ["M9", 245.716, 121.670], ["M9", 245.716, 122.070], ["M9", 245.716, 122.470], ["M9", 245.716, 122.870], ["M9", 245.716, 123.270], ["M9", 245.716, 123.670], ["M9", 245.716, 124.070], ["M9", 245.716, 124.470], ["M9", 245.716, 124.870], ["M9", 245.716, 125.270], ["M9", 245.716, 125.670], ["M9", 245.716, 126.070], ["M9", 245.716, 126.470], ["M9", 245.716, 126.870], ["M9", 245.716, 127.270], ["M9", 245.716, 127.670], ["M9", 245.716, 128.070], ["M9", 245.716, 128.470], ["M9", 245.716, 128.870], ["M9", 245.716, 129.270], ["M9", 245.716, 129.670], ["M9", 245.716, 130.070], ["M9", 245.716, 130.470], ["M9", 245.716, 130.870], ["M9", 245.716, 131.270], ["M9", 245.716, 131.670], ["M9", 245.716, 132.070], ["M9", 245.716, 132.470], ["M9", 245.716, 132.870], ["M9", 245.716, 133.270], ["M9", 245.716, 133.670], ["M9", 245.716, 134.070], ["M9", 245.716, 134.470], ["M9", 245.716, 134.870], ["M9", 245.716, 135.270], ["M9", 245.716, 135.670], ["M9", 245.716, 170.070], ["M9", 245.716, 170.470], ["M9", 245.716, 170.870], ["M9", 245.716, 171.270], ["M9", 245.716, 171.670], ["M9", 245.716, 172.070], ["M9", 245.716, 172.470], ["M9", 245.716, 172.870], ["M9", 245.716, 173.270], ["M9", 245.716, 173.670], ["M9", 245.716, 174.070], ["M9", 245.716, 174.470], ["M9", 245.716, 174.870], ["M9", 245.716, 175.270], ["M9", 245.716, 175.670], ["M9", 245.716, 176.070], ["M9", 245.716, 176.470], ["M9", 245.716, 176.870], ["M9", 245.716, 177.270], ["M9", 245.716, 177.670], ["M9", 245.716, 178.070], ["M9", 245.716, 178.470], ["M9", 245.716, 178.870], ["M9", 245.716, 179.270], ["M9", 245.716, 179.670], ["M9", 245.716, 180.070], ["M9", 245.716, 180.470], ["M9", 245.716, 180.870], ["M9", 245.716, 181.270], ["M9", 245.716, 181.670], ["M9", 245.716, 182.070], ["M9", 245.716, 182.470], ["M9", 245.716, 182.870], ["M9", 245.716, 183.270], ["M9", 245.716, 183.670], ["M9", 245.716, 184.070], ["M9", 245.716, 184.470], ["M9", 245.716, 184.870], ["M9", 245.716, 185.270], ["M9", 245.716, 185.670], ["M9", 285.758, 20.670], ["M9", 285.758, 22.270], ["M9", 285.758, 23.870], ["M9", 285.758, 25.470], ["M9", 285.758, 27.070], ["M9", 285.758, 28.670], ["M9", 285.758, 30.270], ["M9", 285.758, 31.870], ["M9", 285.758, 33.470], ["M9", 285.758, 35.070], ["M9", 285.758, 70.670], ["M9", 285.758, 72.270], ["M9", 285.758, 73.870], ["M9", 285.758, 75.470], ["M9", 285.758, 77.070], ["M9", 285.758, 78.670], ["M9", 285.758, 80.270], ["M9", 285.758, 81.870], ["M9", 285.758, 83.470], ["M9", 285.758, 85.070], ["M9", 285.758, 120.670], ["M9", 285.758, 122.470], ["M9", 285.758, 124.270], ["M9", 285.758, 126.070], ["M9", 285.758, 127.870], ["M9", 285.758, 129.670], ["M9", 285.758, 131.470], ["M9", 285.758, 133.270], ["M9", 285.758, 135.070], ["M9", 285.758, 170.670], ["M9", 285.758, 172.470], ["M9", 285.758, 174.270], ["M9", 285.758, 176.070], ["M9", 285.758, 177.870], ["M9", 285.758, 179.670], ["M9", 285.758, 181.470], ["M9", 285.758, 183.270], ["M9", 285.758, 185.070], ["M9", 297.098, 20.670], ["M9", 297.098, 22.270], ["M9", 297.098, 23.870], ["M9", 297.098, 25.470], ["M9", 297.098, 27.070], ["M9", 297.098, 28.670], ["M9", 297.098, 30.270], ["M9", 297.098, 31.870], ["M9", 297.098, 33.470], ["M9", 297.098, 35.070], ["M9", 297.098, 70.670], ["M9", 297.098, 72.270], ["M9", 297.098, 73.870], ["M9", 297.098, 75.470], ["M9", 297.098, 77.070], ["M9", 297.098, 78.670], ["M9", 297.098, 80.270], ["M9", 297.098, 81.870], ["M9", 297.098, 83.470], ["M9", 297.098, 85.070], ["M9", 297.098, 120.670], ["M9", 297.098, 122.470], ["M9", 297.098, 124.270], ["M9", 297.098, 126.070], ["M9", 297.098, 127.870], ["M9", 297.098, 129.670], ["M9", 297.098, 131.470], ["M9", 297.098, 133.270], ["M9", 297.098, 135.070], ["M9", 297.098, 170.670], ["M9", 297.098, 172.470], ["M9", 297.098, 174.270], ["M9", 297.098, 176.070], ["M9", 297.098, 177.870], ["M9", 297.098, 179.670], ["M9", 297.098, 181.470], ["M9", 297.098, 183.270], ["M9", 297.098, 185.070]]
sources.VSS = [["M9", 10.760, 2.920], ["M9", 10.760, 4.708], ["M9", 10.760, 6.495], ["M9", 10.760, 8.283], ["M9", 10.760, 10.070], ["M9", 10.760, 45.670], ["M9", 10.760, 47.270], ["M9", 10.760, 48.870], ["M9", 10.760, 50.470], ["M9", 10.760, 52.070], ["M9", 10.760, 53.670], ["M9", 10.760, 55.270], ["M9", 10.760, 56.870], ["M9", 10.760, 58.470], ["M9", 10.760, 60.070], ["M9", 10.760, 95.670], ["M9", 10.760, 97.270], ["M9", 10.760, 98.870], ["M9", 10.760, 100.470], ["M9", 10.760, 102.070], ["M9", 10.760, 103.670], ["M9", 10.760, 105.270], ["M9", 10.760, 106.870], ["M9", 10.760, 108.470], ["M9", 10.760, 110.070], ["M9", 10.760, 145.670], ["M9", 10.760, 147.470], ["M9", 10.760, 149.270], ["M9", 10.760, 151.070], ["M9", 10.760, 152.870], ["M9", 10.760, 154.670], ["M9", 10.760, 156.470], ["M9", 10.760, 158.270], ["M9", 10.760, 160.070], ["M9", 10.760, 195.670], ["M9", 10.760, 197.458], ["M9", 10.760, 199.245], ["M9", 10.760, 201.032], ["M9", 10.760, 202.820], ["M9", 21.348, 2.920], ["M9", 21.348, 4.708], ["M9", 21.348, 6.495], ["M9", 21.348, 8.283], ["M9", 21.348, 10.070], ["M9", 21.348, 45.670], ["M9", 21.348, 47.270], ["M9", 21.348, 48.870], ["M9", 21.348, 50.470], ["M9", 21.348, 52.070], ["M9", 21.348, 53.670], ["M9", 21.348, 55.270], ["M9", 21.348, 56.870], ["M9", 21.348, 58.470], ["M9", 21.348, 60.070], ["M9", 21.348, 95.670], ["M9", 21.348, 97.270], ["M9", 21.348, 98.870], ["M9", 21.348, 100.470], ["M9", 21.348, 102.070], ["M9", 21.348, 103.670], ["M9", 21.348, 105.270], ["M9", 21.348, 106.870], ["M9", 21.348, 108.470], ["M9", 21.348, 110.070], ["M9", 21.348, 145.670], ["M9", 21.348, 147.470], ["M9", 21.348, 149.270], ["M9", 21.348, 151.070], ["M9", 21.348, 152.870], ["M9", 21.348, 154.670], ["M9", 21.348, 156.470], ["M9", 21.348, 158.270], ["M9", 21.348, 160.070], ["M9", 21.348, 195.670], ["M9", 21.348, 197.458], ["M9", 21.348, 199.245], ["M9", 21.348, 201.032], ["M9", 21.348, 202.820], ["M9", 61.056, 2.920], ["M9", 61.056, 4.708], ["M9", 61.056, 6.495], ["M9", 61.056, 8.283], ["M9", 61.056, 10.070], ["M9", 61.056, 45.670], ["M9", 61.056, 47.270], ["M9", 61.056, 48.870], ["M9", 61.056, 50.470], ["M9", 61.056, 52.070], ["M9", 61.056, 53.670], ["M9", 61.056, 55.270], ["M9", 61.056, 56.870], ["M9", 61.056, 58.470], ["M9", 61.056, 60.070], ["M9", 61.056, 95.670], ["M9", 61.056, 97.270], ["M9", 61.056, 98.870], ["M9", 61.056, 100.470], ["M9", 61.056, 102.070], ["M9", 61.056, 103.670], ["M9", 61.056, 105.270], ["M9", 61.056, 106.870], ["M9", 61.056, 108.470], ["M9", 61.056, 110.070], ["M9", 61.056, 145.670], ["M9", 61.056, 147.470], ["M9", 61.056, 149.270], ["M9", 61.056, 151.070], ["M9", 61.056, 152.870], ["M9", 61.056, 154.670], ["M9", 61.056, 156.470], ["M9", 61.056, 158.270], ["M9", 61.056, 160.070], ["M9", 61.056, 195.670], ["M9", 61.056, 197.458], ["M9", 61.056, 199.245], ["M9", 61.056, 201.032], ["M9", 61.056, 202.820], ["M9", 67.914, 2.920], ["M9", 67.914, 4.708], ["M9", 67.914, 6.495], ["M9", 67.914, 8.283], ["M9", 67.914, 10.070], ["M9", 67.914, 45.670], ["M9", 67.914, 47.270], ["M9", 67.914, 48.870], ["M9", 67.914, 50.470], ["M9", 67.914, 52.070], ["M9", 67.914, 53.670], ["M9", 67.914, 55.270], ["M9", 67.914, 56.870], ["M9", 67.914, 58.470], ["M9", 67.914, 60.070], ["M9", 67.914, 95.670], ["M9", 67.914, 97.270], ["M9", 67.914, 98.870], ["M9", 67.914, 100.470], ["M9", 67.914, 102.070], ["M9", 67.914, 103.670], ["M9", 67.914, 105.270], ["M9", 67.914, 106.870], ["M9", 67.914, 108.470], ["M9", 67.914, 110.070], ["M9", 67.914, 145.670], ["M9", 67.914, 147.470], ["M9", 67.914, 149.270], ["M9", 67.914, 151.070], ["M9", 67.914, 152.870], ["M9", 67.914, 154.670], ["M9", 67.914, 156.470], ["M9", 67.914, 158.270], ["M9", 67.914, 160.070], ["M9", 67.914, 195.670], ["M9", 67.914, 197.458], ["M9", 67.914, 199.245], ["M9", 67.914, 201.032], ["M9", 67.914, 202.820], ["M9", 74.691, 2.920], ["M9", 74.691, 4.708], ["M9", 74.691, 6.495], ["M9", 74.691, 8.283], ["M9", 74.691, 10.070], ["M9", 74.691, 45.670], ["M9", 74.691, 47.270], ["M9", 74.691, 48.870], ["M9", 74.691, 50.470], ["M9", 74.691, 52.070], ["M9", 74.691, 53.670], ["M9", 74.691, 55.270], ["M9", 74.691, 56.870], ["M9", 74.691, 58.470], ["M9", 74.691, 60.070], ["M9", 74.691, 95.670], ["M9", 74.691, 97.270], ["M9", 74.691, 98.870], ["M9", 74.691, 100.470], ["M9", 74.691, 102.070], ["M9", 74.691, 103.670], ["M9", 74.691, 105.270], ["M9", 74.691, 106.870], ["M9", 74.691, 108.470], ["M9", 74.691, 110.070], ["M9", 74.691, 145.670], ["M9", 74.691, 147.470], ["M9", 74.691, 149.270], ["M9", 74.691, 151.070], ["M9", 74.691, 152.870], ["M9", 74.691, 154.670], ["M9", 74.691, 156.470], ["M9", 74.691, 158.270], ["M9", 74.691, 160.070], ["M9", 74.691, 195.670], ["M9", 74.691, 197.458], ["M9", 74.691, 199.245], ["M9", 74.691, 201.032], ["M9", 74.691, 202.820], ["M9", 118.397, 2.920], ["M9", 118.397, 4.708], ["M9", 118.397, 6.495], ["M9", 118.397, 8.283], ["M9", 118.397, 10.070], ["M9", 118.397, 45.670], ["M9", 118.397, 47.270], ["M9", 118.397, 48.870], ["M9", 118.397, 50.470], ["M9", 118.397, 52.070], ["M9", 118.397, 53.670], ["M9", 118.397, 55.270], ["M9", 118.397, 56.870], ["M9", 118.397, 58.470], ["M9", 118.397, 60.070], ["M9", 118.397, 95.670], ["M9", 118.397, 97.270], ["M9", 118.397, 98.870], ["M9", 118.397, 100.470], ["M9", 118.397, 102.070], ["M9", 118.397, 103.670], ["M9", 118.397, 105.270], ["M9", 118.397, 106.870], ["M9", 118.397, 108.470], ["M9", 118.397, 110.070], ["M9", 118.397, 145.670], ["M9", 118.397, 147.470], ["M9", 118.397, 149.270], ["M9", 118.397, 151.070], ["M9", 118.397, 152.870], ["M9", 118.397, 154.670], ["M9", 118.397, 156.470], ["M9", 118.397, 158.270], ["M9", 118.397, 160.070], ["M9", 118.397, 195.670], ["M9", 118.397, 197.458], ["M9", 118.397, 199.245], ["M9", 118.397, 201.032], ["M9", 118.397, 202.820], ["M9", 171.133, 2.920], ["M9", 171.133, 4.708], ["M9", 171.133, 6.495], ["M9", 171.133, 8.283], ["M9", 171.133, 10.070], ["M9", 171.133, 45.670], ["M9", 171.133, 47.270], ["M9", 171.133, 48.870], ["M9", 171.133, 50.470], ["M9", 171.133, 52.070], ["M9", 171.133, 53.670], ["M9", 171.133, 55.270], ["M9", 171.133, 56.870], ["M9", 171.133, 58.470], ["M9", 171.133, 60.070], ["M9", 171.133, 95.670], ["M9", 171.133, 97.270], ["M9", 171.133, 98.870], ["M9", 171.133, 100.470], ["M9", 171.133, 102.070], ["M9", 171.133, 103.670], ["M9", 171.133, 105.270], ["M9", 171.133, 106.870], ["M9", 171.133, 108.470], ["M9", 171.133, 110.070], ["M9", 171.133, 145.670], ["M9", 171.133, 147.470], ["M9", 171.133, 149.270], ["M9", 171.133, 151.070], ["M9", 171.133, 152.870], ["M9", 171.133, 154.670], ["M9", 171.133, 156.470], ["M9", 171.133, 158.270], ["M9", 171.133, 160.070], ["M9", 171.133, 195.670], ["M9", 171.133, 197.458], ["M9", 171.133, 199.245], ["M9", 171.133, 201.032], ["M9", 171.133, 202.820], ["M9", 214.821, 2.920], ["M9", 214.821, 4.708], ["M9", 214.821, 6.495], ["M9", 214.821, 8.283], ["M9", 214.821, 10.070], ["M9", 214.821, 45.670], ["M9", 214.821, 47.270], ["M9", 214.821, 48.870], ["M9", 214.821, 50.470], ["M9", 214.821, 52.070], ["M9", 214.821, 53.670], ["M9", 214.821, 55.270], ["M9", 214.821, 56.870], ["M9", 214.821, 58.470], ["M9", 214.821, 60.070], ["M9", 214.821, 95.670], ["M9", 214.821, 97.270], ["M9", 214.821, 98.870], ["M9", 214.821, 100.470], ["M9", 214.821, 102.070], ["M9", 214.821, 103.670], ["M9", 214.821, 105.270], ["M9", 214.821, 106.870], ["M9", 214.821, 108.470], ["M9", 214.821, 110.070], ["M9", 214.821, 145.670], ["M9", 214.821, 147.470], ["M9", 214.821, 149.270], ["M9", 214.821, 151.070], ["M9", 214.821, 152.870], ["M9", 214.821, 154.670], ["M9", 214.821, 156.470], ["M9", 214.821, 158.270], ["M9", 214.821, 160.070], ["M9", 214.821, 195.670], ["M9", 214.821, 197.458], ["M9", 214.821, 199.245], ["M9", 214.821, 201.032], ["M9", 214.821, 202.820], ["M9", 221.598, 2.920], ["M9", 221.598, 4.708], ["M9", 221.598, 6.495], ["M9", 221.598, 8.283], ["M9", 221.598, 10.070], ["M9", 221.598, 45.670], ["M9", 221.598, 47.270], ["M9", 221.598, 48.870], ["M9", 221.598, 50.470], ["M9", 221.598, 52.070], ["M9", 221.598, 53.670], ["M9", 221.598, 55.270], ["M9", 221.598, 56.870], ["M9", 221.598, 58.470], ["M9", 221.598, 60.070], ["M9", 221.598, 95.670], ["M9", 221.598, 97.270], ["M9", 221.598, 98.870], ["M9", 221.598, 100.470], ["M9", 221.598, 102.070], ["M9", 221.598, 103.670], ["M9", 221.598, 105.270], ["M9", 221.598, 106.870], ["M9", 221.598, 108.470], ["M9", 221.598, 110.070], ["M9", 221.598, 145.670], ["M9", 221.598, 147.470], ["M9", 221.598, 149.270], ["M9", 221.598, 151.070], ["M9", 221.598, 152.870], ["M9", 221.598, 154.670], ["M9", 221.598, 156.470], ["M9", 221.598, 158.270], ["M9", 221.598, 160.070], ["M9", 221.598, 195.670], ["M9", 221.598, 197.458], ["M9", 221.598, 199.245], ["M9", 221.598, 201.032], ["M9", 221.598, 202.820], ["M9", 261.369, 2.920], ["M9", 261.369, 4.708], ["M9", 261.369, 6.495], ["M9", 261.369, 8.283], ["M9", 261.369, 10.070], ["M9", 261.369, 45.670], ["M9", 261.369, 47.270], ["M9", 261.369, 48.870], ["M9", 261.369, 50.470], ["M9", 261.369, 52.070], ["M9", 261.369, 53.670], ["M9", 261.369, 55.270], ["M9", 261.369, 56.870], ["M9", 261.369, 58.470], ["M9", 261.369, 60.070], ["M9", 261.369, 95.670], ["M9", 261.369, 97.270], ["M9", 261.369, 98.870], ["M9", 261.369, 100.470], ["M9", 261.369, 102.070], ["M9", 261.369, 103.670], ["M9", 261.369, 105.270], ["M9", 261.369, 106.870], ["M9", 261.369, 108.470], ["M9", 261.369, 110.070], ["M9", 261.369, 145.670], ["M9", 261.369, 147.470], ["M9", 261.369, 149.270], ["M9", 261.369, 151.070], ["M9", 261.369, 152.870], ["M9", 261.369, 154.670], ["M9", 261.369, 156.470], ["M9", 261.369, 158.270], ["M9", 261.369, 160.070], ["M9", 261.369, 195.670], ["M9", 261.369, 197.458], ["M9", 261.369, 199.245], ["M9", 261.369, 201.032], ["M9", 261.369, 202.820], ["M9", 268.146, 2.920], ["M9", 268.146, 4.708], ["M9", 268.146, 6.495], ["M9", 268.146, 8.283], ["M9", 268.146, 10.070], ["M9", 268.146, 45.670], ["M9", 268.146, 47.270], ["M9", 268.146, 48.870], ["M9", 268.146, 50.470], ["M9", 268.146, 52.070], ["M9", 268.146, 53.670], ["M9", 268.146, 55.270], ["M9", 268.146, 56.870], ["M9", 268.146, 58.470], ["M9", 268.146, 60.070], ["M9", 268.146, 95.670], ["M9", 268.146, 97.270], ["M9", 268.146, 98.870], ["M9", 268.146, 100.470], ["M9", 268.146, 102.070], ["M9", 268.146, 103.670], ["M9", 268.146, 105.270], ["M9", 268.146, 106.870], ["M9", 268.146, 108.470], ["M9", 268.146, 110.070], ["M9", 268.146, 145.670], ["M9", 268.146, 147.470], ["M9", 268.146, 149.270], ["M9", 268.146, 151.070], ["M9", 268.146, 152.870], ["M9", 268.146, 154.670], ["M9", 268.146, 156.470], ["M9", 268.146, 158.270], ["M9", 268.146, 160.070], ["M9", 268.146, 195.670], ["M9", 268.146, 197.458], ["M9", 268.146, 199.245], ["M9", 268.146, 201.032], ["M9", 268.146, 202.820]]
