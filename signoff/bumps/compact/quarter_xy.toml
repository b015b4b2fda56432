# Feed points with both bump grids 12.5 um east and 12.5 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 7.960, 2.951], ["M9", 7.960, 4.731], ["M9", 7.960, 6.511], ["M9", 7.960, 8.290], ["M9", 7.960, 10.070], ["M9", 7.960, 45.670], ["M9", 7.960, 47.270], ["M9", 7.960, 48.870], ["M9", 7.960, 50.470], ["M9", 7.960, 52.070], ["M9", 7.960, 53.670], ["M9", 7.960, 55.270], ["M9", 7.960, 56.870], ["M9", 7.960, 58.470], ["M9", 7.960, 60.070], ["M9", 7.960, 95.670], ["M9", 7.960, 97.270], ["M9", 7.960, 98.870], ["M9", 7.960, 100.470], ["M9", 7.960, 102.070], ["M9", 7.960, 103.670], ["M9", 7.960, 105.270], ["M9", 7.960, 106.870], ["M9", 7.960, 108.470], ["M9", 7.960, 110.070], ["M9", 7.960, 145.670], ["M9", 7.960, 147.470], ["M9", 7.960, 149.270], ["M9", 7.960, 151.070], ["M9", 7.960, 152.870], ["M9", 7.960, 154.670], ["M9", 7.960, 156.470], ["M9", 7.960, 158.270], ["M9", 7.960, 160.070], ["M9", 7.960, 195.670], ["M9", 7.960, 197.450], ["M9", 7.960, 199.230], ["M9", 7.960, 201.009], ["M9", 7.960, 202.789], ["M9", 51.479, 2.951], ["M9", 51.479, 4.731], ["M9", 51.479, 6.511], ["M9", 51.479, 8.290], ["M9", 51.479, 10.070], ["M9", 51.479, 45.670], ["M9", 51.479, 47.270], ["M9", 51.479, 48.870], ["M9", 51.479, 50.470], ["M9", 51.479, 52.070], ["M9", 51.479, 53.670], ["M9", 51.479, 55.270], ["M9", 51.479, 56.870], ["M9", 51.479, 58.470], ["M9", 51.479, 60.070], ["M9", 51.479, 95.670], ["M9", 51.479, 97.270], ["M9", 51.479, 98.870], ["M9", 51.479, 100.470], ["M9", 51.479, 102.070], ["M9", 51.479, 103.670], ["M9", 51.479, 105.270], ["M9", 51.479, 106.870], ["M9", 51.479, 108.470], ["M9", 51.479, 110.070], ["M9", 51.479, 145.670], ["M9", 51.479, 147.470], ["M9", 51.479, 149.270], ["M9", 51.479, 151.070], ["M9", 51.479, 152.870], ["M9", 51.479, 154.670], ["M9", 51.479, 156.470], ["M9", 51.479, 158.270], ["M9", 51.479, 160.070], ["M9", 51.479, 195.670], ["M9", 51.479, 197.450], ["M9", 51.479, 199.230], ["M9", 51.479, 201.009], ["M9", 51.479, 202.789], ["M9", 58.256, 2.951], ["M9", 58.256, 4.731], ["M9", 58.256, 6.511], ["M9", 58.256, 8.290], ["M9", 58.256, 10.070], ["M9", 58.256, 45.670], ["M9", 58.256, 47.270], ["M9", 58.256, 48.870], ["M9", 58.256, 50.470], ["M9", 58.256, 52.070], ["M9", 58.256, 53.670], ["M9", 58.256, 55.270], ["M9", 58.256, 56.870], ["M9", 58.256, 58.470], ["M9", 58.256, 60.070], ["M9", 58.256, 95.670], ["M9", 58.256, 97.270], ["M9", 58.256, 98.870], ["M9", 58.256, 100.470], ["M9", 58.256, 102.070], ["M9", 58.256, 103.670], ["M9", 58.256, 105.270], ["M9", 58.256, 106.870], ["M9", 58.256, 108.470], ["M9", 58.256, 110.070], ["M9", 58.256, 145.670], ["M9", 58.256, 147.470], ["M9", 58.256, 149.270], ["M9", 58.256, 151.070], ["M9", 58.256, 152.870], ["M9", 58.256, 154.670], ["M9", 58.256, 156.470], ["M9", 58.256, 158.270], ["M9", 58.256, 160.070], ["M9", 58.256, 195.670], ["M9", 58.256, 197.450], ["M9", 58.256, 199.230], ["M9", 58.256, 201.009], ["M9", 58.256, 202.789], ["M9", 98.027, 2.951], ["M9", 98.027, 4.731], ["M9", 98.027, 6.511], ["M9", 98.027, 8.290], ["M9", 98.027, 10.070], ["M9", 98.027, 45.670], ["M9", 98.027, 47.270], ["M9", 98.027, 48.870], ["M9", 98.027, 50.470], ["M9", 98.027, 52.070], ["M9", 98.027, 53.670], ["M9", 98.027, 55.270], ["M9", 98.027, 56.870], ["M9", 98.027, 58.470], ["M9", 98.027, 60.070], ["M9", 98.027, 95.670], ["M9", 98.027, 97.270], ["M9", 98.027, 98.870], ["M9", 98.027, 100.470], ["M9", 98.027, 102.070], ["M9", 98.027, 103.670], ["M9", 98.027, 105.270], ["M9", 98.027, 106.870], ["M9", 98.027, 108.470], ["M9", 98.027, 110.070], ["M9", 98.027, 145.670], ["M9", 98.027, 147.470], ["M9", 98.027, 149.270], ["M9", 98.027, 151.070], ["M9", 98.027, 152.870], ["M9", 98.027, 154.670], ["M9", 98.027, 156.470], ["M9", 98.027, 158.270], ["M9", 98.027, 160.070], ["M9", 98.027, 195.670], ["M9", 98.027, 197.450], ["M9", 98.027, 199.230], ["M9", 98.027, 201.009], ["M9", 98.027, 202.789], ["M9", 104.804, 2.951], ["M9", 104.804, 4.731], ["M9", 104.804, 6.511], ["M9", 104.804, 8.290], ["M9", 104.804, 10.070], ["M9", 104.804, 45.670], ["M9", 104.804, 47.270], ["M9", 104.804, 48.870], ["M9", 104.804, 50.470], ["M9", 104.804, 52.070], ["M9", 104.804, 53.670], ["M9", 104.804, 55.270], ["M9", 104.804, 56.870], ["M9", 104.804, 58.470], ["M9", 104.804, 60.070], ["M9", 104.804, 95.670], ["M9", 104.804, 97.270], ["M9", 104.804, 98.870], ["M9", 104.804, 100.470], ["M9", 104.804, 102.070], ["M9", 104.804, 103.670], ["M9", 104.804, 105.270], ["M9", 104.804, 106.870], ["M9", 104.804, 108.470], ["M9", 104.804, 110.070], ["M9", 104.804, 145.670], ["M9", 104.804, 147.470], ["M9", 104.804, 149.270], ["M9", 104.804, 151.070], ["M9", 104.804, 152.870], ["M9", 104.804, 154.670], ["M9", 104.804, 156.470], ["M9", 104.804, 158.270], ["M9", 104.804, 160.070], ["M9", 104.804, 195.670], ["M9", 104.804, 197.450], ["M9", 104.804, 199.230], ["M9", 104.804, 201.009], ["M9", 104.804, 202.789], ["M9", 153.559, 2.951], ["M9", 153.559, 4.731], ["M9", 153.559, 6.511], ["M9", 153.559, 8.290], ["M9", 153.559, 10.070], ["M9", 153.559, 45.670], ["M9", 153.559, 47.270], ["M9", 153.559, 48.870], ["M9", 153.559, 50.470], ["M9", 153.559, 52.070], ["M9", 153.559, 53.670], ["M9", 153.559, 55.270], ["M9", 153.559, 56.870], ["M9", 153.559, 58.470], ["M9", 153.559, 60.070], ["M9", 153.559, 95.670], ["M9", 153.559, 97.270], ["M9", 153.559, 98.870], ["M9", 153.559, 100.470], ["M9", 153.559, 102.070], ["M9", 153.559, 103.670], ["M9", 153.559, 105.270], ["M9", 153.559, 106.870], ["M9", 153.559, 108.470], ["M9", 153.559, 110.070], ["M9", 153.559, 145.670], ["M9", 153.559, 147.470], ["M9", 153.559, 149.270], ["M9", 153.559, 151.070], ["M9", 153.559, 152.870], ["M9", 153.559, 154.670], ["M9", 153.559, 156.470], ["M9", 153.559, 158.270], ["M9", 153.559, 160.070], ["M9", 153.559, 195.670], ["M9", 153.559, 197.450], ["M9", 153.559, 199.230], ["M9", 153.559, 201.009], ["M9", 153.559, 202.789], ["M9", 199.236, 45.070], ["M9", 199.236, 45.481], ["M9", 199.236, 45.891], ["M9", 199.236, 46.302], ["M9", 199.236, 46.712], ["M9", 199.236, 47.123], ["M9", 199.236, 47.533], ["M9", 199.236, 47.944], ["M9", 199.236, 48.354], ["M9", 199.236, 48.765], ["M9", 199.236, 49.175], ["M9", 199.236, 49.586], ["M9", 199.236, 49.996], ["M9", 199.236, 50.407], ["M9", 199.236, 50.817], ["M9", 199.236, 51.228], ["M9", 199.236, 51.638], ["M9", 199.236, 52.049], ["M9", 199.236, 52.459], ["M9", 199.236, 52.870], ["M9", 199.236, 53.281], ["M9", 199.236, 53.691], ["M9", 199.236, 54.102], ["M9", 199.236, 54.512], ["M9", 199.236, 54.923], ["M9", 199.236, 55.333], ["M9", 199.236, 55.744], ["M9", 199.236, 56.154], ["M9", 199.236, 56.565], ["M9", 199.236, 56.975], ["M9", 199.236, 57.386], ["M9", 199.236, 57.796], ["M9", 199.236, 58.207], ["M9", 199.236, 58.617], ["M9", 199.236, 59.028], ["M9", 199.236, 59.438], ["M9", 199.236, 59.849], ["M9", 199.236, 60.259], ["M9", 199.236, 60.670], ["M9", 199.236, 95.070], ["M9", 199.236, 95.481], ["M9", 199.236, 95.891], ["M9", 199.236, 96.302], ["M9", 199.236, 96.712], ["M9", 199.236, 97.123], ["M9", 199.236, 97.533], ["M9", 199.236, 97.944], ["M9", 199.236, 98.354], ["M9", 199.236, 98.765], ["M9", 199.236, 99.175], ["M9", 199.236, 99.586], ["M9", 199.236, 99.996], ["M9", 199.236, 100.407], ["M9", 199.236, 100.817], ["M9", 199.236, 101.228], ["M9", 199.236, 101.638], ["M9", 199.236, 102.049], ["M9", 199.236, 102.459], ["M9", 199.236, 102.870], ["M9", 199.236, 103.281], ["M9", 199.236, 103.691], ["M9", 199.236, 104.102], ["M9", 199.236, 104.512], ["M9", 199.236, 104.923], ["M9", 199.236, 105.333], ["M9", 199.236, 105.744], ["M9", 199.236, 106.154], ["M9", 199.236, 106.565], ["M9", 199.236, 106.975], ["M9", 199.236, 107.386], ["M9", 199.236, 107.796], ["M9", 199.236, 108.207], ["M9", 199.236, 108.617], ["M9", 199.236, 109.028], ["M9", 199.236, 109.438], ["M9", 199.236, 109.849], ["M9", 199.236, 110.259], ["M9", 199.236, 110.670], ["M9", 199.236, 145.070], ["M9", 199.236, 145.470], ["M9", 199.236, 145.870], ["M9", 199.236, 146.270], ["M9", 199.236, 146.670], ["M9", 199.236, 147.070], ["M9", 199.236, 147.470], ["M9", 199.236, 147.870], ["M9", 199.236, 148.270], ["M9", 199.236, 148.670], ["M9", 199.236, 149.070], ["M9", 199.236, 149.470], ["M9", 199.236, 149.870], ["M9", 199.236, 150.270], ["M9", 199.236, 150.670], ["M9", 199.236, 151.070], ["M9", 199.236, 151.470], ["M9", 199.236, 151.870], ["M9", 199.236, 152.270], ["M9", 199.236, 152.670], ["M9", 199.236, 153.070], ["M9", 199.236, 153.470], ["M9", 199.236, 153.870], ["M9", 199.236, 154.270], ["M9", 199.236, 154.670], ["M9", 199.236, 155.070], ["M9", 199.236, 155.470], ["M9", 199.236, 155.870], ["M9", 199.236, 156.270], ["M9", 199.236, 156.670], ["M9", 199.236, 157.070], ["M9", 199.236, 157.470], ["M9", 199.236, 157.870], ["M9", 199.236, 158.270], ["M9", 199.236, 158.670], ["M9", 199.236, 159.070], ["M9", 199.236, 159.470], ["M9", 199.236, 159.870], ["M9", 199.236, 160.270], ["M9", 199.236, 160.670], ["M9", 212.021, 2.951], ["M9", 212.021, 4.731], ["M9", 212.021, 6.511], ["M9", 212.021, 8.290], ["M9", 212.021, 10.070], ["M9", 212.021, 45.670], ["M9", 212.021, 47.270], ["M9", 212.021, 48.870], ["M9", 212.021, 50.470], ["M9", 212.021, 52.070], ["M9", 212.021, 53.670], ["M9", 212.021, 55.270], ["M9", 212.021, 56.870], ["M9", 212.021, 58.470], ["M9", 212.021, 60.070], ["M9", 212.021, 95.670], ["M9", 212.021, 97.270], ["M9", 212.021, 98.870], ["M9", 212.021, 100.470], ["M9", 212.021, 102.070], ["M9", 212.021, 103.670], ["M9", 212.021, 105.270], ["M9", 212.021, 106.870], ["M9", 212.021, 108.470], ["M9", 212.021, 110.070], ["M9", 212.021, 145.670], ["M9", 212.021, 147.470], ["M9", 212.021, 149.270], ["M9", 212.021, 151.070], ["M9", 212.021, 152.870], ["M9", 212.021, 154.670], ["M9", 212.021, 156.470], ["M9", 212.021, 158.270], ["M9", 212.021, 160.070], ["M9", 212.021, 195.670], ["M9", 212.021, 197.450], ["M9", 212.021, 199.230], ["M9", 212.021, 201.009], ["M9", 212.021, 202.789], ["M9", 258.569, 2.951], ["M9", 258.569, 4.731], ["M9", 258.569, 6.511], ["M9", 258.569, 8.290], ["M9", 258.569, 10.070], ["M9", 258.569, 45.670], ["M9", 258.569, 47.270], ["M9", 258.569, 48.870], ["M9", 258.569, 50.470], ["M9", 258.569, 52.070], ["M9", 258.569, 53.670], ["M9", 258.569, 55.270], ["M9", 258.569, 56.870], ["M9", 258.569, 58.470], ["M9", 258.569, 60.070], ["M9", 258.569, 95.670], ["M9", 258.569, 97.270], ["M9", 258.569, 98.870], ["M9", 258.569, 100.470], ["M9", 258.569, 102.070], ["M9", 258.569, 103.670], ["M9", 258.569, 105.270], ["M9", 258.569, 106.870], ["M9", 258.569, 108.470], ["M9", 258.569, 110.070], ["M9", 258.569, 145.670], ["M9", 258.569, 147.470], ["M9", 258.569, 149.270], ["M9", 258.569, 151.070], ["M9", 258.569, 152.870], ["M9", 258.569, 154.670], ["M9", 258.569, 156.470], ["M9", 258.569, 158.270], ["M9", 258.569, 160.070], ["M9", 258.569, 195.670], ["M9", 258.569, 197.450], ["M9", 258.569, 199.230], ["M9", 258.569, 201.009], ["M9", 258.569, 202.789], ["M9", 297.098, 2.951], ["M9", 297.098, 4.731], ["M9", 297.098, 6.511], ["M9", 297.098, 8.290], ["M9", 297.098, 10.070], ["M9", 297.098, 45.670], ["M9", 297.098, 47.270], ["M9", 297.098, 48.870], ["M9", 297.098, 50.470], ["M9", 297.098, 52.070], ["M9", 297.098, 53.670], ["M9", 297.098, 55.270], ["M9", 297.098, 56.870], ["M9", 297.098, 58.470], ["M9", 297.098, 60.070], ["M9", 297.098, 95.670], ["M9", 297.098, 97.270], ["M9", 297.098, 98.870], ["M9", 297.098, 100.470], ["M9", 297.098, 102.070], ["M9", 297.098, 103.670], ["M9", 297.098, 105.270], ["M9", 297.098, 106.870], ["M9", 297.098, 108.470], ["M9", 297.098, 110.070], ["M9", 297.098, 145.670], ["M9", 297.098, 147.470], ["M9", 297.098, 149.270], ["M9", 297.098, 151.070], ["M9", 297.098, 152.870], ["M9", 297.098, 154.670], ["M9", 297.098, 156.470], ["M9", 297.098, 158.270], ["M9", 297.098, 160.070], ["M9", 297.098, 195.670], ["M9", 297.098, 197.450], ["M9", 297.098, 199.230], ["M9", 297.098, 201.009], ["M9", 297.098, 202.789]]
sources.VSS = [["M9", 21.348, 20.670], ["M9", 21.348, 22.270], ["M9", 21.348, 23.870], ["M9", 21.348, 25.470], ["M9", 21.348, 27.070], ["M9", 21.348, 28.670], ["M9", 21.348, 30.270], ["M9", 21.348, 31.870], ["M9", 21.348, 33.470], ["M9", 21.348, 35.070], ["M9", 21.348, 70.670], ["M9", 21.348, 72.270], ["M9", 21.348, 73.870], ["M9", 21.348, 75.470], ["M9", 21.348, 77.070], ["M9", 21.348, 78.670], ["M9", 21.348, 80.270], ["M9", 21.348, 81.870], ["M9", 21.348, 83.470], ["M9", 21.348, 85.070], ["M9", 21.348, 120.670], ["M9", 21.348, 122.470], ["M9", 21.348, 124.270], ["M9", 21.348, 126.070], ["M9", 21.348, 127.870], ["M9", 21.348, 129.670], ["M9", 21.348, 131.470], ["M9", 21.348, 133.270], ["M9", 21.348, 135.070], ["M9", 21.348, 170.670], ["M9", 21.348, 172.470], ["M9", 21.348, 174.270], ["M9", 21.348, 176.070], ["M9", 21.348, 177.870], ["M9", 21.348, 179.670], ["M9", 21.348, 181.470], ["M9", 21.348, 183.270], ["M9", 21.348, 185.070], ["M9", 28.125, 20.670], ["M9", 28.125, 22.270], ["M9", 28.125, 23.870], ["M9", 28.125, 25.470], ["M9", 28.125, 27.070], ["M9", 28.125, 28.670], ["M9", 28.125, 30.270], ["M9", 28.125, 31.870], ["M9", 28.125, 33.470], ["M9", 28.125, 35.070], ["M9", 28.125, 70.670], ["M9", 28.125, 72.270], ["M9", 28.125, 73.870], ["M9", 28.125, 75.470], ["M9", 28.125, 77.070], ["M9", 28.125, 78.670], ["M9", 28.125, 80.270], ["M9", 28.125, 81.870], ["M9", 28.125, 83.470], ["M9", 28.125, 85.070], ["M9", 28.125, 120.670], ["M9", 28.125, 122.470], ["M9", 28.125, 124.270], ["M9", 28.125, 126.070], ["M9", 28.125, 127.870], ["M9", 28.125, 129.670], ["M9", 28.125, 131.470], ["M9", 28.125, 133.270], ["M9", 28.125, 135.070], ["M9", 28.125, 170.670], ["M9", 28.125, 172.470], ["M9", 28.125, 174.270], ["M9", 28.125, 176.070], ["M9", 28.125, 177.870], ["M9", 28.125, 179.670], ["M9", 28.125, 181.470], ["M9", 28.125, 183.270], ["M9", 28.125, 185.070], ["M9", 34.902, 20.670], ["M9", 34.902, 22.270], ["M9", 34.902, 23.870], ["M9", 34.902, 25.470], ["M9", 34.902, 27.070], ["M9", 34.902, 28.670], ["M9", 34.902, 30.270], ["M9", 34.902, 31.870], ["M9", 34.902, 33.470], ["M9", 34.902, 35.070], ["M9", 34.902, 70.670], ["M9", 34.902, 72.270], ["M9", 34.902, 73.870], ["M9", 34.902, 75.470], ["M9", 34.902, 77.070], ["M9", 34.902, 78.670], ["M9", 34.902, 80.270], ["M9", 34.902, 81.870], ["M9", 34.902, 83.470], ["M9", 34.902, 85.070], ["M9", 34.902, 120.670], ["M9", 34.902, 122.470], ["M9", 34.902, 124.270], ["M9", 34.902, 126.070], ["M9", 34.902, 127.870], ["M9", 34.902, 129.670], ["M9", 34.902, 131.470], ["M9", 34.902, 133.270], ["M9", 34.902, 135.070], ["M9", 34.902, 170.670], ["M9", 34.902, 172.470], ["M9", 34.902, 174.270], ["M9", 34.902, 176.070], ["M9", 34.902, 177.870], ["M9", 34.902, 179.670], ["M9", 34.902, 181.470], ["M9", 34.902, 183.270], ["M9", 34.902, 185.070], ["M9", 74.691, 20.670], ["M9", 74.691, 22.270], ["M9", 74.691, 23.870], ["M9", 74.691, 25.470], ["M9", 74.691, 27.070], ["M9", 74.691, 28.670], ["M9", 74.691, 30.270], ["M9", 74.691, 31.870], ["M9", 74.691, 33.470], ["M9", 74.691, 35.070], ["M9", 74.691, 70.670], ["M9", 74.691, 72.270], ["M9", 74.691, 73.870], ["M9", 74.691, 75.470], ["M9", 74.691, 77.070], ["M9", 74.691, 78.670], ["M9", 74.691, 80.270], ["M9", 74.691, 81.870], ["M9", 74.691, 83.470], ["M9", 74.691, 85.070], ["M9", 74.691, 120.670], ["M9", 74.691, 122.470], ["M9", 74.691, 124.270], ["M9", 74.691, 126.070], ["M9", 74.691, 127.870], ["M9", 74.691, 129.670], ["M9", 74.691, 131.470], ["M9", 74.691, 133.270], ["M9", 74.691, 135.070], ["M9", 74.691, 170.670], ["M9", 74.691, 172.470], ["M9", 74.691, 174.270], ["M9", 74.691, 176.070], ["M9", 74.691, 177.870], ["M9", 74.691, 179.670], ["M9", 74.691, 181.470], ["M9", 74.691, 183.270], ["M9", 74.691, 185.070], ["M9", 81.468, 20.670], ["M9", 81.468, 22.270], ["M9", 81.468, 23.870], ["M9", 81.468, 25.470], ["M9", 81.468, 27.070], ["M9", 81.468, 28.670], ["M9", 81.468, 30.270], ["M9", 81.468, 31.870], ["M9", 81.468, 33.470], ["M9", 81.468, 35.070], ["M9", 81.468, 70.670], ["M9", 81.468, 72.270], ["M9", 81.468, 73.870], ["M9", 81.468, 75.470], ["M9", 81.468, 77.070], ["M9", 81.468, 78.670], ["M9", 81.468, 80.270], ["M9", 81.468, 81.870], ["M9", 81.468, 83.470], ["M9", 81.468, 85.070], ["M9", 81.468, 120.670], ["M9", 81.468, 122.470], ["M9", 81.468, 124.270], ["M9", 81.468, 126.070], ["M9", 81.468, 127.870], ["M9", 81.468, 129.670], ["M9", 81.468, 131.470], ["M9", 81.468, 133.270], ["M9", 81.468, 135.070], ["M9", 81.468, 170.670], ["M9", 81.468, 172.470], ["M9", 81.468, 174.270], ["M9", 81.468, 176.070], ["M9", 81.468, 177.870], ["M9", 81.468, 179.670], ["M9", 81.468, 181.470], ["M9", 81.468, 183.270], ["M9", 81.468, 185.070], ["M9", 133.207, 20.670], ["M9", 133.207, 22.270], ["M9", 133.207, 23.870], ["M9", 133.207, 25.470], ["M9", 133.207, 27.070], ["M9", 133.207, 28.670], ["M9", 133.207, 30.270], ["M9", 133.207, 31.870], ["M9", 133.207, 33.470], ["M9", 133.207, 35.070], ["M9", 133.207, 70.670], ["M9", 133.207, 72.270], ["M9", 133.207, 73.870], ["M9", 133.207, 75.470], ["M9", 133.207, 77.070], ["M9", 133.207, 78.670], ["M9", 133.207, 80.270], ["M9", 133.207, 81.870], ["M9", 133.207, 83.470], ["M9", 133.207, 85.070], ["M9", 133.207, 120.670], ["M9", 133.207, 122.470], ["M9", 133.207, 124.270], ["M9", 133.207, 126.070], ["M9", 133.207, 127.870], ["M9", 133.207, 129.670], ["M9", 133.207, 131.470], ["M9", 133.207, 133.270], ["M9", 133.207, 135.070], ["M9", 133.207, 170.670], ["M9", 133.207, 172.470], ["M9", 133.207, 174.270], ["M9", 133.207, 176.070], ["M9", 133.207, 177.870], ["M9", 133.207, 179.670], ["M9", 133.207, 181.470], ["M9", 133.207, 183.270], ["M9", 133.207, 185.070], ["M9", 181.908, 20.670], ["M9", 181.908, 22.270], ["M9", 181.908, 23.870], ["M9", 181.908, 25.470], ["M9", 181.908, 27.070], ["M9", 181.908, 28.670], ["M9", 181.908, 30.270], ["M9", 181.908, 31.870], ["M9", 181.908, 33.470], ["M9", 181.908, 35.070], ["M9", 181.908, 70.670], ["M9", 181.908, 72.270], ["M9", 181.908, 73.870], ["M9", 181.908, 75.470], ["M9", 181.908, 77.070], ["M9", 181.908, 78.670], ["M9", 181.908, 80.270], ["M9", 181.908, 81.870], ["M9", 181.908, 83.470], ["M9", 181.908, 85.070], ["M9", 181.908, 120.670], ["M9", 181.908, 122.470], ["M9", 181.908, 124.270], ["M9", 181.908, 126.070], ["M9", 181.908, 127.870], ["M9", 181.908, 129.670], ["M9", 181.908, 131.470], ["M9", 181.908, 133.270], ["M9", 181.908, 135.070], ["M9", 181.908, 170.670], ["M9", 181.908, 172.470], ["M9", 181.908, 174.270], ["M9", 181.908, 176.070], ["M9", 181.908, 177.870], ["M9", 181.908, 179.670], ["M9", 181.908, 181.470], ["M9", 181.908, 183.270], ["M9", 181.908, 185.070], ["M9", 221.598, 20.670], ["M9", 221.598, 22.270], ["M9", 221.598, 23.870], ["M9", 221.598, 25.470], ["M9", 221.598, 27.070], ["M9", 221.598, 28.670], ["M9", 221.598, 30.270], ["M9", 221.598, 31.870], ["M9", 221.598, 33.470], ["M9", 221.598, 35.070], ["M9", 221.598, 70.670], ["M9", 221.598, 72.270], ["M9", 221.598, 73.870], ["M9", 221.598, 75.470], ["M9", 221.598, 77.070], ["M9", 221.598, 78.670], ["M9", 221.598, 80.270], ["M9", 221.598, 81.870], ["M9", 221.598, 83.470], ["M9", 221.598, 85.070], ["M9", 221.598, 120.670], ["M9", 221.598, 122.470], ["M9", 221.598, 124.270], ["M9", 221.598, 126.070], ["M9", 221.598, 127.870], ["M9", 221.598, 129.670], ["M9", 221.598, 131.470], ["M9", 221.598, 133.270], ["M9", 221.598, 135.070], ["M9", 221.598, 170.670], ["M9", 221.598, 172.470], ["M9", 221.598, 174.270], ["M9", 221.598, 176.070], ["M9", 221.598, 177.870], ["M9", 221.598, 179.670], ["M9", 221.598, 181.470], ["M9", 221.598, 183.270], ["M9", 221.598, 185.070], ["M9", 228.456, 20.670], ["M9", 228.456, 22.270], ["M9", 228.456, 23.870], ["M9", 228.456, 25.470], ["M9", 228.456, 27.070], ["M9", 228.456, 28.670], ["M9", 228.456, 30.270], ["M9", 228.456, 31.870], ["M9", 228.456, 33.470], ["M9", 228.456, 35.070], ["M9", 228.456, 70.670], ["M9", 228.456, 72.270], ["M9", 228.456, 73.870], ["M9", 228.456, 75.470], ["M9", 228.456, 77.070], ["M9", 228.456, 78.670], ["M9", 228.456, 80.270], ["M9", 228.456, 81.870], ["M9", 228.456, 83.470], ["M9", 228.456, 85.070], ["M9", 228.456, 120.670], ["M9", 228.456, 122.470], ["M9", 228.456, 124.270], ["M9", 228.456, 126.070], ["M9", 228.456, 127.870], ["M9", 228.456, 129.670], ["M9", 228.456, 131.470], ["M9", 228.456, 133.270], ["M9", 228.456, 135.070], ["M9", 228.456, 170.670], ["M9", 228.456, 172.470], ["M9", 228.456, 174.270], ["M9", 228.456, 176.070], ["M9", 228.456, 177.870], ["M9", 228.456, 179.670], ["M9", 228.456, 181.470], ["M9", 228.456, 183.270], ["M9", 228.456, 185.070], ["M9", 235.233, 20.670], ["M9", 235.233, 22.270], ["M9", 235.233, 23.870], ["M9", 235.233, 25.470], ["M9", 235.233, 27.070], ["M9", 235.233, 28.670], ["M9", 235.233, 30.270], ["M9", 235.233, 31.870], ["M9", 235.233, 33.470], ["M9", 235.233, 35.070], ["M9", 235.233, 70.670], ["M9", 235.233, 72.270], ["M9", 235.233, 73.870], ["M9", 235.233, 75.470], ["M9", 235.233, 77.070], ["M9", 235.233, 78.670], ["M9", 235.233, 80.270], ["M9", 235.233, 81.870], ["M9", 235.233, 83.470], ["M9", 235.233, 85.070], ["M9", 235.233, 120.670], ["M9", 235.233, 122.470], ["M9", 235.233, 124.270], ["M9", 235.233, 126.070], ["M9", 235.233, 127.870], ["M9", 235.233, 129.670], ["M9", 235.233, 131.470], ["M9", 235.233, 133.270], ["M9", 235.233, 135.070], ["M9", 235.233, 170.670], ["M9", 235.233, 172.470], ["M9", 235.233, 174.270], ["M9", 235.233, 176.070], ["M9", 235.233, 177.870], ["M9", 235.233, 179.670], ["M9", 235.233, 181.470], ["M9", 235.233, 183.270], ["M9", 235.233, 185.070], ["M9", 275.004, 20.670], ["M9", 275.004, 22.270], ["M9", 275.004, 23.870], ["M9", 275.004, 25.470], ["M9", 275.004, 27.070], ["M9", 275.004, 28.670], ["M9", 275.004, 30.270], ["M9", 275.004, 31.870], ["M9", 275.004, 33.470], ["M9", 275.004, 35.070], ["M9", 275.004, 70.670], ["M9", 275.004, 72.270], ["M9", 275.004, 73.870], ["M9", 275.004, 75.470], ["M9", 275.004, 77.070], ["M9", 275.004, 78.670], ["M9", 275.004, 80.270], ["M9", 275.004, 81.870], ["M9", 275.004, 83.470], ["M9", 275.004, 85.070], ["M9", 275.004, 120.670], ["M9", 275.004, 122.470], ["M9", 275.004, 124.270], ["M9", 275.004, 126.070], ["M9", 275.004, 127.870], ["M9", 275.004, 129.670], ["M9", 275.004, 131.470], ["M9", 275.004, 133.270], ["M9", 275.004, 135.070], ["M9", 275.004, 170.670], ["M9", 275.004, 172.470], ["M9", 275.004, 174.270], ["M9", 275.004, 176.070], ["M9", 275.004, 177.870], ["M9", 275.004, 179.670], ["M9", 275.004, 181.470], ["M9", 275.004, 183.270], ["M9", 275.004, 185.070], ["M9", 281.781, 20.670], ["M9", 281.781, 22.270], ["M9", 281.781, 23.870], ["M9", 281.781, 25.470], ["M9", 281.781, 27.070], ["M9", 281.781, 28.670], ["M9", 281.781, 30.270], ["M9", 281.781, 31.870], ["M9", 281.781, 33.470], ["M9", 281.781, 35.070], ["M9", 281.781, 70.670], ["M9", 281.781, 72.270], ["M9", 281.781, 73.870], ["M9", 281.781, 75.470], ["M9", 281.781, 77.070], ["M9", 281.781, 78.670], ["M9", 281.781, 80.270], ["M9", 281.781, 81.870], ["M9", 281.781, 83.470], ["M9", 281.781, 85.070], ["M9", 281.781, 120.670], ["M9", 281.781, 122.470], ["M9", 281.781, 124.270], ["M9", 281.781, 126.070], ["M9", 281.781, 127.870], ["M9", 281.781, 129.670], ["M9", 281.781, 131.470], ["M9", 281.781, 133.270], ["M9", 281.781, 135.070], ["M9", 281.781, 170.670], ["M9", 281.781, 172.470], ["M9", 281.781, 174.270], ["M9", 281.781, 176.070], ["M9", 281.781, 177.870], ["M9", 281.781, 179.670], ["M9", 281.781, 181.470], ["M9", 281.781, 183.270], ["M9", 281.781, 185.070]]
