# Feed points with both bump grids 0 um east and 12.5 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 38.676, 18.050], ["M9", 38.676, 45.070], ["M9", 38.676, 45.481], ["M9", 38.676, 45.891], ["M9", 38.676, 46.302], ["M9", 38.676, 46.712], ["M9", 38.676, 47.123], ["M9", 38.676, 47.533], ["M9", 38.676, 47.944], ["M9", 38.676, 48.354], ["M9", 38.676, 48.765], ["M9", 38.676, 49.175], ["M9", 38.676, 49.586], ["M9", 38.676, 49.996], ["M9", 38.676, 50.407], ["M9", 38.676, 50.817], ["M9", 38.676, 51.228], ["M9", 38.676, 51.638], ["M9", 38.676, 52.049], ["M9", 38.676, 52.459], ["M9", 38.676, 52.870], ["M9", 38.676, 53.281], ["M9", 38.676, 53.691], ["M9", 38.676, 54.102], ["M9", 38.676, 54.512], ["M9", 38.676, 54.923], ["M9", 38.676, 55.333], ["M9", 38.676, 55.744], ["M9", 38.676, 56.154], ["M9", 38.676, 56.565], ["M9", 38.676, 56.975], ["M9", 38.676, 57.386], ["M9", 38.676, 57.796], ["M9", 38.676, 58.207], ["M9", 38.676, 58.617], ["M9", 38.676, 59.028], ["M9", 38.676, 59.438], ["M9", 38.676, 59.849], ["M9", 38.676, 60.259], ["M9", 38.676, 60.670], ["M9", 38.676, 95.070], ["M9", 38.676, 95.481], ["M9", 38.676, 95.891], ["M9", 38.676, 96.302], ["M9", 38.676, 96.712], ["M9", 38.676, 97.123], ["M9", 38.676, 97.533], ["M9", 38.676, 97.944], ["M9", 38.676, 98.354], ["M9", 38.676, 98.765], ["M9", 38.676, 99.175], ["M9", 38.676, 99.586], ["M9", 38.676, 99.996], ["M9", 38.676, 100.407], ["M9", 38.676, 100.817], ["M9", 38.676, 101.228], ["M9", 38.676, 101.638], ["M9", 38.676, 102.049], ["M9", 38.676, 102.459], ["M9", 38.676, 102.870], ["M9", 38.676, 103.281], ["M9", 38.676, 103.691], ["M9", 38.676, 104.102], ["M9", 38.676, 104.512], ["M9", 38.676, 104.923], ["M9", 38.676, 105.333], ["M9", 38.676, 105.744], ["M9", 38.676, 106.154], ["M9", 38.676, 106.565], ["M9", 38.676, 106.975], ["M9", 38.676, 107.386], ["M9", 38.676, 107.796], ["M9", 38.676, 108.207], ["M9", 38.676, 108.617], ["M9", 38.676, 109.028], ["M9", 38.676, 109.438], ["M9", 38.676, 109.849], ["M9", 38.676, 110.259], ["M9", 38.676, 110.670], ["M9", 38.676, 145.070], ["M9", 38.676, 145.470], ["M9", 38.676, 145.870], ["M9", 38.676, 146.270], ["M9", 38.676, 146.670], ["M9", 38.676, 147.070], ["M9", 38.676, 147.470], ["M9", 38.676, 147.870], ["M9", 38.676, 148.270], ["M9", 38.676, 148.670], ["M9", 38.676, 149.070], ["M9", 38.676, 149.470], ["M9", 38.676, 149.870], ["M9", 38.676, 150.270], ["M9", 38.676, 150.670], ["M9", 38.676, 151.070], ["M9", 38.676, 151.470], ["M9", 38.676, 151.870], ["M9", 38.676, 152.270], ["M9", 38.676, 152.670], ["M9", 38.676, 153.070], ["M9", 38.676, 153.470], ["M9", 38.676, 153.870], ["M9", 38.676, 154.270], ["M9", 38.676, 154.670], ["M9", 38.676, 155.070], ["M9", 38.676, 155.470], ["M9", 38.676, 155.870], ["M9", 38.676, 156.270], ["M9", 38.676, 156.670], ["M9", 38.676, 157.070], ["M9", 38.676, 157.470], ["M9", 38.676, 157.870], ["M9", 38.676, 158.270], ["M9", 38.676, 158.670], ["M9", 38.676, 159.070], ["M9", 38.676, 159.470], ["M9", 38.676, 159.870], ["M9", 38.676, 160.270], ["M9", 38.676, 160.670], ["M9", 38.676, 187.150], ["M9", 85.236, 45.070], ["M9", 85.236, 45.481], ["M9", 85.236, 45.891], ["M9", 85.236, 46.302], ["M9", 85.236, 46.712], ["M9", 85.236, 47.123], ["M9", 85.236, 47.533], ["M9", 85.236, 47.944], ["M9", 85.236, 48.354], ["M9", 85.236, 48.765], ["M9", 85.236, 49.175], ["M9", 85.236, 49.586], ["M9", 85.236, 49.996], ["M9", 85.236, 50.407], ["M9", 85.236, 50.817], ["M9", 85.236, 51.228], ["M9", 85.236, 51.638], ["M9", 85.236, 52.049], ["M9", 85.236, 52.459], ["M9", 85.236, 52.870], ["M9", 85.236, 53.281], ["M9", 85.236, 53.691], ["M9", 85.236, 54.102], ["M9", 85.236, 54.512], ["M9", 85.236, 54.923], ["M9", 85.236, 55.333], ["M9", 85.236, 55.744], ["M9", 85.236, 56.154], ["M9", 85.236, 56.565], ["M9", 85.236, 56.975], ["M9", 85.236, 57.386], ["M9", 85.236, 57.796], ["M9", 85.236, 58.207], ["M9", 85.236, 58.617], ["M9", 85.236, 59.028], ["M9", 85.236, 59.438], ["M9", 85.236, 59.849], ["M9", 85.236, 60.259], ["M9", 85.236, 60.670], ["M9", 85.236, 95.070], ["M9", 85.236, 95.481], ["M9", 85.236, 95.891], ["M9", 85.236, 96.302], ["M9", 85.236, 96.712], ["M9", 85.236, 97.123], ["M9", 85.236, 97.533], ["M9", 85.236, 97.944], ["M9", 85.236, 98.354], ["M9", 85.236, 98.765], ["M9", 85.236, 99.175], ["M9", 85.236, 99.586], ["M9", 85.236, 99.996], ["M9", 85.236, 100.407], ["M9", 85.236, 100.817], ["M9", 85.236, 101.228], ["M9", 85.236, 101.638], ["M9", 85.236, 102.049], ["M9", 85.236, 102.459], ["M9", 85.236, 102.870], ["M9", 85.236, 103.281], ["M9", 85.236, 103.691], ["M9", 85.236, 104.102], ["M9", 85.236, 104.512], ["M9", 85.236, 104.923], ["M9", 85.236, 105.333], ["M9", 85.236, 105.744], ["M9", 85.236, 106.154], ["M9", 85.236, 106.565], ["M9", 85.236, 106.975], ["M9", 85.236, 107.386], ["M9", 85.236, 107.796], ["M9", 85.236, 108.207], ["M9", 85.236, 108.617], ["M9", 85.236, 109.028], ["M9", 85.236, 109.438], ["M9", 85.236, 109.849], ["M9", 85.236, 110.259], ["M9", 85.236, 110.670], ["M9", 85.236, 145.070], ["M9", 85.236, 145.470], ["M9", 85.236, 145.870], ["M9", 85.236, 146.270], ["M9", 85.236, 146.670], ["M9", 85.236, 147.070], ["M9", 85.236, 147.470], ["M9", 85.236, 147.870], ["M9", 85.236, 148.270], ["M9", 85.236, 148.670], ["M9", 85.236, 149.070], ["M9", 85.236, 149.470], ["M9", 85.236, 149.870], ["M9", 85.236, 150.270], ["M9", 85.236, 150.670], ["M9", 85.236, 151.070], ["M9", 85.236, 151.470], ["M9", 85.236, 151.870], ["M9", 85.236, 152.270], ["M9", 85.236, 152.670], ["M9", 85.236, 153.070], ["M9", 85.236, 153.470], ["M9", 85.236, 153.870], ["M9", 85.236, 154.270], ["M9", 85.236, 154.670], ["M9", 85.236, 155.070], ["M9", 85.236, 155.470], ["M9", 85.236, 155.870], ["M9", 85.236, 156.270], ["M9", 85.236, 156.670], ["M9", 85.236, 157.070], ["M9", 85.236, 157.470], ["M9", 85.236, 157.870], ["M9", 85.236, 158.270], ["M9", 85.236, 158.670], ["M9", 85.236, 159.070], ["M9", 85.236, 159.470], ["M9", 85.236, 159.870], ["M9", 85.236, 160.270], ["M9", 85.236, 160.670], ["M9", 98.027, 2.951], ["M9", 98.027, 4.731], ["M9", 98.027, 6.511], ["M9", 98.027, 8.290], ["M9", 98.027, 10.070], ["M9", 98.027, 45.670], ["M9", 98.027, 47.270], ["M9", 98.027, 48.870], ["M9", 98.027, 50.470], ["M9", 98.027, 52.070], ["M9", 98.027, 53.670], ["M9", 98.027, 55.270], ["M9", 98.027, 56.870], ["M9", 98.027, 58.470], ["M9", 98.027, 60.070], ["M9", 98.027, 95.670], ["M9", 98.027, 97.270], ["M9", 98.027, 98.870], ["M9", 98.027, 100.470], ["M9", 98.027, 102.070], ["M9", 98.027, 103.670], ["M9", 98.027, 105.270], ["M9", 98.027, 106.870], ["M9", 98.027, 108.470], ["M9", 98.027, 110.070], ["M9", 98.027, 145.670], ["M9", 98.027, 147.470], ["M9", 98.027, 149.270], ["M9", 98.027, 151.070], ["M9", 98.027, 152.870], ["M9", 98.027, 154.670], ["M9", 98.027, 156.470], ["M9", 98.027, 158.270], ["M9", 98.027, 160.070], ["M9", 98.027, 195.670], ["M9", 98.027, 197.450], ["M9", 98.027, 199.230], ["M9", 98.027, 201.009], ["M9", 98.027, 202.789], ["M9", 137.992, 2.951], ["M9", 137.992, 4.731], ["M9", 137.992, 6.511], ["M9", 137.992, 8.290], ["M9", 137.992, 10.070], ["M9", 137.992, 45.670], ["M9", 137.992, 47.270], ["M9", 137.992, 48.870], ["M9", 137.992, 50.470], ["M9", 137.992, 52.070], ["M9", 137.992, 53.670], ["M9", 137.992, 55.270], ["M9", 137.992, 56.870], ["M9", 137.992, 58.470], ["M9", 137.992, 60.070], ["M9", 137.992, 95.670], ["M9", 137.992, 97.270], ["M9", 137.992, 98.870], ["M9", 137.992, 100.470], ["M9", 137.992, 102.070], ["M9", 137.992, 103.670], ["M9", 137.992, 105.270], ["M9", 137.992, 106.870], ["M9", 137.992, 108.470], ["M9", 137.992, 110.070], ["M9", 137.992, 145.670], ["M9", 137.992, 147.470], ["M9", 137.992, 149.270], ["M9", 137.992, 151.070], ["M9", 137.992, 152.870], ["M9", 137.992, 154.670], ["M9", 137.992, 156.470], ["M9", 137.992, 158.270], ["M9", 137.992, 160.070], ["M9", 137.992, 195.670], ["M9", 137.992, 197.450], ["M9", 137.992, 199.230], ["M9", 137.992, 201.009], ["M9", 137.992, 202.789], ["M9", 144.792, 2.951], ["M9", 144.792, 4.731], ["M9", 144.792, 6.511], ["M9", 144.792, 8.290], ["M9", 144.792, 10.070], ["M9", 144.792, 45.670], ["M9", 144.792, 47.270], ["M9", 144.792, 48.870], ["M9", 144.792, 50.470], ["M9", 144.792, 52.070], ["M9", 144.792, 53.670], ["M9", 144.792, 55.270], ["M9", 144.792, 56.870], ["M9", 144.792, 58.470], ["M9", 144.792, 60.070], ["M9", 144.792, 95.670], ["M9", 144.792, 97.270], ["M9", 144.792, 98.870], ["M9", 144.792, 100.470], ["M9", 144.792, 102.070], ["M9", 144.792, 103.670], ["M9", 144.792, 105.270], ["M9", 144.792, 106.870], ["M9", 144.792, 108.470], ["M9", 144.792, 110.070], ["M9", 144.792, 145.670], ["M9", 144.792, 147.470], ["M9", 144.792, 149.270], ["M9", 144.792, 151.070], ["M9", 144.792, 152.870], ["M9", 144.792, 154.670], ["M9", 144.792, 156.470], ["M9", 144.792, 158.270], ["M9", 144.792, 160.070], ["M9", 144.792, 195.670], ["M9", 144.792, 197.450], ["M9", 144.792, 199.230], ["M9", 144.792, 201.009], ["M9", 144.792, 202.789], ["M9", 185.885, 2.951], ["M9", 185.885, 4.731], ["M9", 185.885, 6.511], ["M9", 185.885, 8.290], ["M9", 185.885, 10.070], ["M9", 185.885, 45.670], ["M9", 185.885, 47.270], ["M9", 185.885, 48.870], ["M9", 185.885, 50.470], ["M9", 185.885, 52.070], ["M9", 185.885, 53.670], ["M9", 185.885, 55.270], ["M9", 185.885, 56.870], ["M9", 185.885, 58.470], ["M9", 185.885, 60.070], ["M9", 185.885, 95.670], ["M9", 185.885, 97.270], ["M9", 185.885, 98.870], ["M9", 185.885, 100.470], ["M9", 185.885, 102.070], ["M9", 185.885, 103.670], ["M9", 185.885, 105.270], ["M9", 185.885, 106.870], ["M9", 185.885, 108.470], ["M9", 185.885, 110.070], ["M9", 185.885, 145.670], ["M9", 185.885, 147.470], ["M9", 185.885, 149.270], ["M9", 185.885, 151.070], ["M9", 185.885, 152.870], ["M9", 185.885, 154.670], ["M9", 185.885, 156.470], ["M9", 185.885, 158.270], ["M9", 185.885, 160.070], ["M9", 185.885, 195.670], ["M9", 185.885, 197.450], ["M9", 185.885, 199.230], ["M9", 185.885, 201.009], ["M9", 185.885, 202.789], ["M9", 192.662, 2.951], ["M9", 192.662, 4.731], ["M9", 192.662, 6.511], ["M9", 192.662, 8.290], ["M9", 192.662, 10.070], ["M9", 192.662, 45.670], ["M9", 192.662, 47.270], ["M9", 192.662, 48.870], ["M9", 192.662, 50.470], ["M9", 192.662, 52.070], ["M9", 192.662, 53.670], ["M9", 192.662, 55.270], ["M9", 192.662, 56.870], ["M9", 192.662, 58.470], ["M9", 192.662, 60.070], ["M9", 192.662, 95.670], ["M9", 192.662, 97.270], ["M9", 192.662, 98.870], ["M9", 192.662, 100.470], ["M9", 192.662, 102.070], ["M9", 192.662, 103.670], ["M9", 192.662, 105.270], ["M9", 192.662, 106.870], ["M9", 192.662, 108.470], ["M9", 192.662, 110.070], ["M9", 192.662, 145.670], ["M9", 192.662, 147.470], ["M9", 192.662, 149.270], ["M9", 192.662, 151.070], ["M9", 192.662, 152.870], ["M9", 192.662, 154.670], ["M9", 192.662, 156.470], ["M9", 192.662, 158.270], ["M9", 192.662, 160.070], ["M9", 192.662, 195.670], ["M9", 192.662, 197.450], ["M9", 192.662, 199.230], ["M9", 192.662, 201.009], ["M9", 192.662, 202.789], ["M9", 199.236, 45.070], ["M9", 199.236, 45.481], ["M9", 199.236, 45.891], ["M9", 199.236, 46.302], ["M9", 199.236, 46.712], ["M9", 199.236, 47.123], ["M9", 199.236, 47.533], ["M9", 199.236, 47.944], ["M9", 199.236, 48.354], ["M9", 199.236, 48.765], ["M9", 199.236, 49.175], ["M9", 199.236, 49.586], ["M9", 199.236, 49.996], ["M9", 199.236, 50.407], ["M9", 199.236, 50.817], ["M9", 199.236, 51.228], ["M9", 199.236, 51.638], ["M9", 199.236, 52.049], ["M9", 199.236, 52.459], ["M9", 199.236, 52.870], ["M9", 199.236, 53.281], ["M9", 199.236, 53.691], ["M9", 199.236, 54.102], ["M9", 199.236, 54.512], ["M9", 199.236, 54.923], ["M9", 199.236, 55.333], ["M9", 199.236, 55.744], ["M9", 199.236, 56.154], ["M9", 199.236, 56.565], ["M9", 199.236, 56.975], ["M9", 199.236, 57.386], ["M9", 199.236, 57.796], ["M9", 199.236, 58.207], ["M9", 199.236, 58.617], ["M9", 199.236, 59.028], ["M9", 199.236, 59.438], ["M9", 199.236, 59.849], ["M9", 199.236, 60.259], ["M9", 199.236, 60.670], ["M9", 199.236, 95.070], ["M9", 199.236, 95.481], ["M9", 199.236, 95.891], ["M9", 199.236, 96.302], ["M9", 199.236, 96.712], ["M9", 199.236, 97.123], ["M9", 199.236, 97.533], ["M9", 199.236, 97.944], ["M9", 199.236, 98.354], ["M9", 199.236, 98.765], ["M9", 199.236, 99.175], ["M9", 199.236, 99.586], ["M9", 199.236, 99.996], ["M9", 199.236, 100.407], ["M9", 199.236, 100.817], ["M9", 199.236, 101.228], ["M9", 199.236, 101.638], ["M9", 199.236, 102.049], ["M9", 199.236, 102.459], ["M9", 199.236, 102.870], ["M9", 199.236, 103.281], ["M9", 199.236, 103.691], ["M9", 199.236, 104.102], ["M9", 199.236, 104.512], ["M9", 199.236, 104.923], ["M9", 199.236, 105.333], ["M9", 199.236, 105.744], ["M9", 199.236, 106.154], ["M9", 199.236, 106.565], ["M9", 199.236, 106.975], ["M9", 199.236, 107.386], ["M9", 199.236, 107.796], ["M9", 199.236, 108.207], ["M9", 199.236, 108.617], ["M9", 199.236, 109.028], ["M9", 199.236, 109.438], ["M9", 199.236, 109.849], ["M9", 199.236, 110.259], ["M9", 199.236, 110.670], ["M9", 199.236, 145.070], ["M9", 199.236, 145.470], ["M9", 199.236, 145.870], ["M9", 199.236, 146.270], ["M9", 199.236, 146.670], ["M9", 199.236, 147.070], ["M9", 199.236, 147.470], ["M9", 199.236, 147.870], ["M9", 199.236, 148.270], ["M9", 199.236, 148.670], ["M9", 199.236, 149.070], ["M9", 199.236, 149.470], ["M9", 199.236, 149.870], ["M9", 199.236, 150.270], ["M9", 199.236, 150.670], ["M9", 199.236, 151.070], ["M9", 199.236, 151.470], ["M9", 199.236, 151.870], ["M9", 199.236, 152.270], ["M9", 199.236, 152.670], ["M9", 199.236, 153.070], ["M9", 199.236, 153.470], ["M9", 199.236, 153.870], ["M9", 199.236, 154.270], ["M9", 199.236, 154.670], ["M9", 199.236, 155.070], ["M9", 199.236, 155.470], ["M9", 199.236, 155.870], ["M9", 199.236, 156.270], ["M9", 199.236, 156.670], ["M9", 199.236, 157.070], ["M9", 199.236, 157.470], ["M9", 199.236, 157.870], ["M9", 199.236, 158.270], ["M9", 199.236, 158.670], ["M9", 199.236, 159.070], ["M9", 199.236, 159.470], ["M9", 199.236, 159.870], ["M9", 199.236, 160.270], ["M9", 199.236, 160.670], ["M9", 239.210, 2.951], ["M9", 239.210, 4.731], ["M9", 239.210, 6.511], ["M9", 239.210, 8.290], ["M9", 239.210, 10.070], ["M9", 239.210, 45.670], ["M9", 239.210, 47.270], ["M9", 239.210, 48.870], ["M9", 239.210, 50.470], ["M9", 239.210, 52.070], ["M9", 239.210, 53.670], ["M9", 239.210, 55.270], ["M9", 239.210, 56.870], ["M9", 239.210, 58.470], ["M9", 239.210, 60.070], ["M9", 239.210, 95.670], ["M9", 239.210, 97.270], ["M9", 239.210, 98.870], ["M9", 239.210, 100.470], ["M9", 239.210, 102.070], ["M9", 239.210, 103.670], ["M9", 239.210, 105.270], ["M9", 239.210, 106.870], ["M9", 239.210, 108.470], ["M9", 239.210, 110.070], ["M9", 239.210, 145.670], ["M9", 239.210, 147.470], ["M9", 239.210, 149.270], ["M9", 239.210, 151.070], ["M9", 239.210, 152.870], ["M9", 239.210, 154.670], ["M9", 239.210, 156.470], ["M9", 239.210, 158.270], ["M9", 239.210, 160.070], ["M9", 239.210, 195.670], ["M9", 239.210, 197.450], ["M9", 239.210, 199.230], ["M9", 239.210, 201.009], ["M9", 239.210, 202.789], ["M9", 245.716, 45.070], ["M9", 245.716, 45.481], ["M9", 245.716, 45.891], ["M9", 245.716, 46.302], ["M9", 245.716, 46.712], ["M9", 245.716, 47.123], ["M9", 245.716, 47.533], ["M9", 245.716, 47.944], ["M9", 245.716, 48.354], ["M9", 245.716, 48.765], ["M9", 245.716, 49.175], ["M9", 245.716, 49.586], ["M9", 245.716, 49.996], ["M9", 245.716, 50.407], ["M9", 245.716, 50.817], ["M9", 245.716, 51.228], ["M9", 245.716, 51.638], ["M9", 245.716, 52.049], ["M9", 245.716, 52.459], ["M9", 245.716, 52.870], ["M9", 245.716, 53.281], ["M9", 245.716, 53.691], ["M9", 245.716, 54.102], ["M9", 245.716, 54.512], ["M9", 245.716, 54.923], ["M9", 245.716, 55.333], ["M9", 245.716, 55.744], ["M9", 245.716, 56.154], ["M9", 245.716, 56.565], ["M9", 245.716, 56.975], ["M9", 245.716, 57.386], ["M9", 245.716, 57.796], ["M9", 245.716, 58.207], ["M9", 245.716, 58.617], ["M9", 245.716, 59.028], ["M9", 245.716, 59.438], ["M9", 245.716, 59.849], ["M9", 245.716, 60.259], ["M9", 245.716, 60.670], ["M9", 245.716, 95.070], ["M9", 245.716, 95.481], ["M9", 245.716, 95.891], ["M9", 245.716, 96.302], ["M9", 245.716, 96.712], ["M9", 245.716, 97.123], ["M9", 245.716, 97.533], ["M9", 245.716, 97.944], ["M9", 245.716, 98.354], ["M9", 245.716, 98.765], ["M9", 245.716, 99.175], ["M9", 245.716, 99.586], ["M9", 245.716, 99.996], ["M9", 245.716, 100.407], ["M9", 245.716, 100.817], ["M9", 245.716, 101.228], ["M9", 245.716, 101.638], ["M9", 245.716, 102.049], ["M9", 245.716, 102.459], ["M9", 245.716, 102.870], ["M9", 245.716, 103.281], ["M9", 245.716, 103.691], ["M9", 245.716, 104.102], ["M9", 245.716, 104.512], ["M9", 245.716, 104.923], ["M9", 245.716, 105.333], ["M9", 245.716, 105.744], ["M9", 245.716, 106.154], ["M9", 245.716, 106.565], ["M9", 245.716, 106.975], ["M9", 245.716, 107.386], ["M9", 245.716, 107.796], ["M9", 245.716, 108.207], ["M9", 245.716, 108.617], ["M9", 245.716, 109.028], ["M9", 245.716, 109.438], ["M9", 245.716, 109.849], ["M9", 245.716, 110.259], ["M9", 245.716, 110.670], ["M9", 245.716, 145.070], ["M9", 245.716, 145.470], ["M9", 245.716, 145.870], ["M9", 245.716, 146.270], ["M9", 245.716, 146.670], ["M9", 245.716, 147.070], ["M9", 245.716, 147.470], ["M9", 245.716, 147.870], ["M9", 245.716, 148.270], ["M9", 245.716, 148.670], ["M9", 245.716, 149.070], ["M9", 245.716, 149.470], ["M9", 245.716, 149.870], ["M9", 245.716, 150.270], ["M9", 245.716, 150.670], ["M9", 245.716, 151.070], ["M9", 245.716, 151.470], ["M9", 245.716, 151.870], ["M9", 245.716, 152.270], ["M9", 245.716, 152.670], ["M9", 245.716, 153.070], ["M9", 245.716, 153.470], ["M9", 245.716, 153.870], ["M9", 245.716, 154.270], ["M9", 245.716, 154.670], ["M9", 245.716, 155.070], ["M9", 245.716, 155.470], ["M9", 245.716, 155.870], ["M9", 245.716, 156.270], ["M9", 245.716, 156.670], ["M9", 245.716, 157.070], ["M9", 245.716, 157.470], ["M9", 245.716, 157.870], ["M9", 245.716, 158.270], ["M9", 245.716, 158.670], ["M9", 245.716, 159.070], ["M9", 245.716, 159.470], ["M9", 245.716, 159.870], ["M9", 245.716, 160.270], ["M9", 245.716, 160.670], ["M9", 285.758, 2.951], ["M9", 285.758, 4.731], ["M9", 285.758, 6.511], ["M9", 285.758, 8.290], ["M9", 285.758, 10.070], ["M9", 285.758, 45.670], ["M9", 285.758, 47.270], ["M9", 285.758, 48.870], ["M9", 285.758, 50.470], ["M9", 285.758, 52.070], ["M9", 285.758, 53.670], ["M9", 285.758, 55.270], ["M9", 285.758, 56.870], ["M9", 285.758, 58.470], ["M9", 285.758, 60.070], ["M9", 285.758, 95.670], ["M9", 285.758, 97.270], ["M9", 285.758, 98.870], ["M9", 285.758, 100.470], ["M9", 285.758, 102.070], ["M9", 285.758, 103.670], ["M9", 285.758, 105.270], ["M9", 285.758, 106.870], ["M9", 285.758, 108.470], ["M9", 285.758, 110.070], ["M9", 285.758, 145.670], ["M9", 285.758, 147.470], ["M9", 285.758, 149.270], ["M9", 285.758, 151.070], ["M9", 285.758, 152.870], ["M9", 285.758, 154.670], ["M9", 285.758, 156.470], ["M9", 285.758, 158.270], ["M9", 285.758, 160.070], ["M9", 285.758, 195.670], ["M9", 285.758, 197.450], ["M9", 285.758, 199.230], ["M9", 285.758, 201.009], ["M9", 285.758, 202.789], ["M9", 297.098, 2.951], ["M9", 297.098, 4.731], ["M9", 297.098, 6.511], ["M9", 297.098, 8.290], ["M9", 297.098, 10.070], ["M9", 297.098, 45.670], ["M9", 297.098, 47.270], ["M9", 297.098, 48.870], ["M9", 297.098, 50.470], ["M9", 297.098, 52.070], ["M9", 297.098, 53.670], ["M9", 297.098, 55.270], ["M9", 297.098, 56.870], ["M9", 297.098, 58.470], ["M9", 297.098, 60.070], ["M9", 297.098, 95.670], ["M9", 297.098, 97.270], ["M9", 297.098, 98.870], ["M9", 297.098, 100.470], ["M9", 297.098, 102.070], ["M9", 297.098, 103.670], ["M9", 297.098, 105.270], ["M9", 297.098, 106.870], ["M9", 297.098, 108.470], ["M9", 297.098, 110.070], ["M9", 297.098, 145.670], ["M9", 297.098, 147.470], ["M9", 297.098, 149.270], ["M9", 297.098, 151.070], ["M9", 297.098, 152.870], ["M9", 297.098, 154.670], ["M9", 297.098, 156.470], ["M9", 297.098, 158.270], ["M9", 297.098, 160.070], ["M9", 297.098, 195.670], ["M9", 297.098, 197.450], ["M9", 297.098, 199.230], ["M9", 297.098, 201.009], ["M9", 297.098, 202.789]]
sources.VSS = [["M9", 10.760, 20.670], ["M9", 10.760, 22.270], ["M9", 10.760, 23.870], ["M9", 10.760, 25.470], ["M9", 10.760, 27.070], ["M9", 10.760, 28.670], ["M9", 10.760, 30.270], ["M9", 10.760, 31.870], ["M9", 10.760, 33.470], ["M9", 10.760, 35.070], ["M9", 10.760, 70.670], ["M9", 10.760, 72.270], ["M9", 10.760, 73.870], ["M9", 10.760, 75.470], ["M9", 10.760, 77.070], ["M9", 10.760, 78.670], ["M9", 10.760, 80.270], ["M9", 10.760, 81.870], ["M9", 10.760, 83.470], ["M9", 10.760, 85.070], ["M9", 10.760, 120.670], ["M9", 10.760, 122.470], ["M9", 10.760, 124.270], ["M9", 10.760, 126.070], ["M9", 10.760, 127.870], ["M9", 10.760, 129.670], ["M9", 10.760, 131.470], ["M9", 10.760, 133.270], ["M9", 10.760, 135.070], ["M9", 10.760, 170.670], ["M9", 10.760, 172.470], ["M9", 10.760, 174.270], ["M9", 10.760, 176.070], ["M9", 10.760, 177.870], ["M9", 10.760, 179.670], ["M9", 10.760, 181.470], ["M9", 10.760, 183.270], ["M9", 10.760, 185.070], ["M9", 21.348, 20.670], ["M9", 21.348, 22.270], ["M9", 21.348, 23.870], ["M9", 21.348, 25.470], ["M9", 21.348, 27.070], ["M9", 21.348, 28.670], ["M9", 21.348, 30.270], ["M9", 21.348, 31.870], ["M9", 21.348, 33.470], ["M9", 21.348, 35.070], ["M9", 21.348, 70.670], ["M9", 21.348, 72.270], ["M9", 21.348, 73.870], ["M9", 21.348, 75.470], ["M9", 21.348, 77.070], ["M9", 21.348, 78.670], ["M9", 21.348, 80.270], ["M9", 21.348, 81.870], ["M9", 21.348, 83.470], ["M9", 21.348, 85.070], ["M9", 21.348, 120.670], ["M9", 21.348, 122.470], ["M9", 21.348, 124.270], ["M9", 21.348, 126.070], ["M9", 21.348, 127.870], ["M9", 21.348, 129.670], ["M9", 21.348, 131.470], ["M9", 21.348, 133.270], ["M9", 21.348, 135.070], ["M9", 21.348, 170.670], ["M9", 21.348, 172.470], ["M9", 21.348, 174.270], ["M9", 21.348, 176.070], ["M9", 21.348, 177.870], ["M9", 21.348, 179.670], ["M9", 21.348, 181.470], ["M9", 21.348, 183.270], ["M9", 21.348, 185.070], ["M9", 61.056, 20.670], ["M9", 61.056, 22.270], ["M9", 61.056, 23.870], ["M9", 61.056, 25.470], ["M9", 61.056, 27.070], ["M9", 61.056, 28.670], ["M9", 61.056, 30.270], ["M9", 61.056, 31.870], ["M9", 61.056, 33.470], ["M9", 61.056, 35.070], ["M9", 61.056, 70.670], ["M9", 61.056, 72.270], ["M9", 61.056, 73.870], ["M9", 61.056, 75.470], ["M9", 61.056, 77.070], ["M9", 61.056, 78.670], ["M9", 61.056, 80.270], ["M9", 61.056, 81.870], ["M9", 61.056, 83.470], ["M9", 61.056, 85.070], ["M9", 61.056, 120.670], ["M9", 61.056, 122.470], ["M9", 61.056, 124.270], ["M9", 61.056, 126.070], ["M9", 61.056, 127.870], ["M9", 61.056, 129.670], ["M9", 61.056, 131.470], ["M9", 61.056, 133.270], ["M9", 61.056, 135.070], ["M9", 61.056, 170.670], ["M9", 61.056, 172.470], ["M9", 61.056, 174.270], ["M9", 61.056, 176.070], ["M9", 61.056, 177.870], ["M9", 61.056, 179.670], ["M9", 61.056, 181.470], ["M9", 61.056, 183.270], ["M9", 61.056, 185.070], ["M9", 67.914, 20.670], ["M9", 67.914, 22.270], ["M9", 67.914, 23.870], ["M9", 67.914, 25.470], ["M9", 67.914, 27.070], ["M9", 67.914, 28.670], ["M9", 67.914, 30.270], ["M9", 67.914, 31.870], ["M9", 67.914, 33.470], ["M9", 67.914, 35.070], ["M9", 67.914, 70.670], ["M9", 67.914, 72.270], ["M9", 67.914, 73.870], ["M9", 67.914, 75.470], ["M9", 67.914, 77.070], ["M9", 67.914, 78.670], ["M9", 67.914, 80.270], ["M9", 67.914, 81.870], ["M9", 67.914, 83.470], ["M9", 67.914, 85.070], ["M9", 67.914, 120.670], ["M9", 67.914, 122.470], ["M9", 67.914, 124.270], ["M9", 67.914, 126.070], ["M9", 67.914, 127.870], ["M9", 67.914, 129.670], ["M9", 67.914, 131.470], ["M9", 67.914, 133.270], ["M9", 67.914, 135.070], ["M9", 67.914, 170.670], ["M9", 67.914, 172.470], ["M9", 67.914, 174.270], ["M9", 67.914, 176.070], ["M9", 67.914, 177.870], ["M9", 67.914, 179.670], ["M9", 67.914, 181.470], ["M9", 67.914, 183.270], ["M9", 67.914, 185.070], ["M9", 74.691, 20.670], ["M9", 74.691, 22.270], ["M9", 74.691, 23.870], ["M9", 74.691, 25.470], ["M9", 74.691, 27.070], ["M9", 74.691, 28.670], ["M9", 74.691, 30.270], ["M9", 74.691, 31.870], ["M9", 74.691, 33.470], ["M9", 74.691, 35.070], ["M9", 74.691, 70.670], ["M9", 74.691, 72.270], ["M9", 74.691, 73.870], ["M9", 74.691, 75.470], ["M9", 74.691, 77.070], ["M9", 74.691, 78.670], ["M9", 74.691, 80.270], ["M9", 74.691, 81.870], ["M9", 74.691, 83.470], ["M9", 74.691, 85.070], ["M9", 74.691, 120.670], ["M9", 74.691, 122.470], ["M9", 74.691, 124.270], ["M9", 74.691, 126.070], ["M9", 74.691, 127.870], ["M9", 74.691, 129.670], ["M9", 74.691, 131.470], ["M9", 74.691, 133.270], ["M9", 74.691, 135.070], ["M9", 74.691, 170.670], ["M9", 74.691, 172.470], ["M9", 74.691, 174.270], ["M9", 74.691, 176.070], ["M9", 74.691, 177.870], ["M9", 74.691, 179.670], ["M9", 74.691, 181.470], ["M9", 74.691, 183.270], ["M9", 74.691, 185.070], ["M9", 118.397, 20.670], ["M9", 118.397, 22.270], ["M9", 118.397, 23.870], ["M9", 118.397, 25.470], ["M9", 118.397, 27.070], ["M9", 118.397, 28.670], ["M9", 118.397, 30.270], ["M9", 118.397, 31.870], ["M9", 118.397, 33.470], ["M9", 118.397, 35.070], ["M9", 118.397, 70.670], ["M9", 118.397, 72.270], ["M9", 118.397, 73.870], ["M9", 118.397, 75.470], ["M9", 118.397, 77.070], ["M9", 118.397, 78.670], ["M9", 118.397, 80.270], ["M9", 118.397, 81.870], ["M9", 118.397, 83.470], ["M9", 118.397, 85.070], ["M9", 118.397, 120.670], ["M9", 118.397, 122.470], ["M9", 118.397, 124.270], ["M9", 118.397, 126.070], ["M9", 118.397, 127.870], ["M9", 118.397, 129.670], ["M9", 118.397, 131.470], ["M9", 118.397, 133.270], ["M9", 118.397, 135.070], ["M9", 118.397, 170.670], ["M9", 118.397, 172.470], ["M9", 118.397, 174.270], ["M9", 118.397, 176.070], ["M9", 118.397, 177.870], ["M9", 118.397, 179.670], ["M9", 118.397, 181.470], ["M9", 118.397, 183.270], ["M9", 118.397, 185.070], ["M9", 171.133, 20.670], ["M9", 171.133, 22.270], ["M9", 171.133, 23.870], ["M9", 171.133, 25.470], ["M9", 171.133, 27.070], ["M9", 171.133, 28.670], ["M9", 171.133, 30.270], ["M9", 171.133, 31.870], ["M9", 171.133, 33.470], ["M9", 171.133, 35.070], ["M9", 171.133, 70.670], ["M9", 171.133, 72.270], ["M9", 171.133, 73.870], ["M9", 171.133, 75.470], ["M9", 171.133, 77.070], ["M9", 171.133, 78.670], ["M9", 171.133, 80.270], ["M9", 171.133, 81.870], ["M9", 171.133, 83.470], ["M9", 171.133, 85.070], ["M9", 171.133, 120.670], ["M9", 171.133, 122.470], ["M9", 171.133, 124.270], ["M9", 171.133, 126.070], ["M9", 171.133, 127.870], ["M9", 171.133, 129.670], ["M9", 171.133, 131.470], ["M9", 171.133, 133.270], ["M9", 171.133, 135.070], ["M9", 171.133, 170.670], ["M9", 171.133, 172.470], ["M9", 171.133, 174.270], ["M9", 171.133, 176.070], ["M9", 171.133, 177.870], ["M9", 171.133, 179.670], ["M9", 171.133, 181.470], ["M9", 171.133, 183.270], ["M9", 171.133, 185.070], ["M9", 214.821, 20.670], ["M9", 214.821, 22.270], ["M9", 214.821, 23.870], ["M9", 214.821, 25.470], ["M9", 214.821, 27.070], ["M9", 214.821, 28.670], ["M9", 214.821, 30.270], ["M9", 214.821, 31.870], ["M9", 214.821, 33.470], ["M9", 214.821, 35.070], ["M9", 214.821, 70.670], ["M9", 214.821, 72.270], ["M9", 214.821, 73.870], ["M9", 214.821, 75.470], ["M9", 214.821, 77.070], ["M9", 214.821, 78.670], ["M9", 214.821, 80.270], ["M9", 214.821, 81.870], ["M9", 214.821, 83.470], ["M9", 214.821, 85.070], ["M9", 214.821, 120.670], ["M9", 214.821, 122.470], ["M9", 214.821, 124.270], ["M9", 214.821, 126.070], ["M9", 214.821, 127.870], ["M9", 214.821, 129.670], ["M9", 214.821, 131.470], ["M9", 214.821, 133.270], ["M9", 214.821, 135.070], ["M9", 214.821, 170.670], ["M9", 214.821, 172.470], ["M9", 214.821, 174.270], ["M9", 214.821, 176.070], ["M9", 214.821, 177.870], ["M9", 214.821, 179.670], ["M9", 214.821, 181.470], ["M9", 214.821, 183.270], ["M9", 214.821, 185.070], ["M9", 221.598, 20.670], ["M9", 221.598, 22.270], ["M9", 221.598, 23.870], ["M9", 221.598, 25.470], ["M9", 221.598, 27.070], ["M9", 221.598, 28.670], ["M9", 221.598, 30.270], ["M9", 221.598, 31.870], ["M9", 221.598, 33.470], ["M9", 221.598, 35.070], ["M9", 221.598, 70.670], ["M9", 221.598, 72.270], ["M9", 221.598, 73.870], ["M9", 221.598, 75.470], ["M9", 221.598, 77.070], ["M9", 221.598, 78.670], ["M9", 221.598, 80.270], ["M9", 221.598, 81.870], ["M9", 221.598, 83.470], ["M9", 221.598, 85.070], ["M9", 221.598, 120.670], ["M9", 221.598, 122.470], ["M9", 221.598, 124.270], ["M9", 221.598, 126.070], ["M9", 221.598, 127.870], ["M9", 221.598, 129.670], ["M9", 221.598, 131.470], ["M9", 221.598, 133.270], ["M9", 221.598, 135.070], ["M9", 221.598, 170.670], ["M9", 221.598, 172.470], ["M9", 221.598, 174.270], ["M9", 221.598, 176.070], ["M9", 221.598, 177.870], ["M9", 221.598, 179.670], ["M9", 221.598, 181.470], ["M9", 221.598, 183.270], ["M9", 221.598, 185.070], ["M9", 261.369, 20.670], ["M9", 261.369, 22.270], ["M9", 261.369, 23.870], ["M9", 261.369, 25.470], ["M9", 261.369, 27.070], ["M9", 261.369, 28.670], ["M9", 261.369, 30.270], ["M9", 261.369, 31.870], ["M9", 261.369, 33.470], ["M9", 261.369, 35.070], ["M9", 261.369, 70.670], ["M9", 261.369, 72.270], ["M9", 261.369, 73.870], ["M9", 261.369, 75.470], ["M9", 261.369, 77.070], ["M9", 261.369, 78.670], ["M9", 261.369, 80.270], ["M9", 261.369, 81.870], ["M9", 261.369, 83.470], ["M9", 261.369, 85.070], ["M9", 261.369, 120.670], ["M9", 261.369, 122.470], ["M9", 261.369, 124.270], ["M9", 261.369, 126.070], ["M9", 261.369, 127.870], ["M9", 261.369, 129.670], ["M9", 261.369, 131.470], ["M9", 261.369, 133.270], ["M9", 261.369, 135.070], ["M9", 261.369, 170.670], ["M9", 261.369, 172.470], ["M9", 261.369, 174.270], ["M9", 261.369, 176.070], ["M9", 261.369, 177.870], ["M9", 261.369, 179.670], ["M9", 261.369, 181.470], ["M9", 261.369, 183.270], ["M9", 261.369, 185.070], ["M9", 268.146, 20.670], ["M9", 268.146, 22.270], ["M9", 268.146, 23.870], ["M9", 268.146, 25.470], ["M9", 268.146, 27.070], ["M9", 268.146, 28.670], ["M9", 268.146, 30.270], ["M9", 268.146, 31.870], ["M9", 268.146, 33.470], ["M9", 268.146, 35.070], ["M9", 268.146, 70.670], ["M9", 268.146, 72.270], ["M9", 268.146, 73.870], ["M9", 268.146, 75.470], ["M9", 268.146, 77.070], ["M9", 268.146, 78.670], ["M9", 268.146, 80.270], ["M9", 268.146, 81.870], ["M9", 268.146, 83.470], ["M9", 268.146, 85.070], ["M9", 268.146, 120.670], ["M9", 268.146, 122.470], ["M9", 268.146, 124.270], ["M9", 268.146, 126.070], ["M9", 268.146, 127.870], ["M9", 268.146, 129.670], ["M9", 268.146, 131.470], ["M9", 268.146, 133.270], ["M9", 268.146, 135.070], ["M9", 268.146, 170.670], ["M9", 268.146, 172.470], ["M9", 268.146, 174.270], ["M9", 268.146, 176.070], ["M9", 268.146, 177.870], ["M9", 268.146, 179.670], ["M9", 268.146, 181.470], ["M9", 268.146, 183.270], ["M9", 268.146, 185.070]]
