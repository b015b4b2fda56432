# Feed points with both bump grids 0 um east and 25 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 38.676, 18.250], ["M9", 38.676, 18.660], ["M9", 38.676, 19.070], ["M9", 38.676, 19.480], ["M9", 38.676, 19.890], ["M9", 38.676, 20.300], ["M9", 38.676, 20.710], ["M9", 38.676, 21.120], ["M9", 38.676, 21.530], ["M9", 38.676, 21.940], ["M9", 38.676, 22.350], ["M9", 38.676, 22.760], ["M9", 38.676, 23.170], ["M9", 38.676, 57.570], ["M9", 38.676, 57.981], ["M9", 38.676, 58.391], ["M9", 38.676, 58.802], ["M9", 38.676, 59.212], ["M9", 38.676, 59.623], ["M9", 38.676, 60.033], ["M9", 38.676, 60.444], ["M9", 38.676, 60.854], ["M9", 38.676, 61.265], ["M9", 38.676, 61.675], ["M9", 38.676, 62.086], ["M9", 38.676, 62.496], ["M9", 38.676, 62.907], ["M9", 38.676, 63.317], ["M9", 38.676, 63.728], ["M9", 38.676, 64.138], ["M9", 38.676, 64.549], ["M9", 38.676, 64.959], ["M9", 38.676, 65.370], ["M9", 38.676, 65.781], ["M9", 38.676, 66.191], ["M9", 38.676, 66.602], ["M9", 38.676, 67.012], ["M9", 38.676, 67.423], ["M9", 38.676, 67.833], ["M9", 38.676, 68.244], ["M9", 38.676, 68.654], ["M9", 38.676, 69.065], ["M9", 38.676, 69.475], ["M9", 38.676, 69.886], ["M9", 38.676, 70.296], ["M9", 38.676, 70.707], ["M9", 38.676, 71.117], ["M9", 38.676, 71.528], ["M9", 38.676, 71.938], ["M9", 38.676, 72.349], ["M9", 38.676, 72.759], ["M9", 38.676, 73.170], ["M9", 38.676, 107.570], ["M9", 38.676, 107.981], ["M9", 38.676, 108.391], ["M9", 38.676, 108.802], ["M9", 38.676, 109.212], ["M9", 38.676, 109.623], ["M9", 38.676, 110.033], ["M9", 38.676, 110.444], ["M9", 38.676, 110.854], ["M9", 38.676, 111.265], ["M9", 38.676, 111.675], ["M9", 38.676, 112.086], ["M9", 38.676, 112.496], ["M9", 38.676, 112.907], ["M9", 38.676, 113.317], ["M9", 38.676, 113.728], ["M9", 38.676, 114.138], ["M9", 38.676, 114.549], ["M9", 38.676, 114.959], ["M9", 38.676, 115.370], ["M9", 38.676, 115.781], ["M9", 38.676, 116.191], ["M9", 38.676, 116.602], ["M9", 38.676, 117.012], ["M9", 38.676, 117.423], ["M9", 38.676, 117.833], ["M9", 38.676, 118.244], ["M9", 38.676, 118.654], ["M9", 38.676, 119.065], ["M9", 38.676, 119.475], ["M9", 38.676, 119.886], ["M9", 38.676, 120.296], ["M9", 38.676, 120.707], ["M9", 38.676, 121.117], ["M9", 38.676, 121.528], ["M9", 38.676, 121.938], ["M9", 38.676, 122.349], ["M9", 38.676, 122.759], ["M9", 38.676, 123.170], ["M9", 38.676, 157.570], ["M9", 38.676, 157.970], ["M9", 38.676, 158.370], ["M9", 38.676, 158.770], ["M9", 38.676, 159.170], ["M9", 38.676, 159.570], ["M9", 38.676, 159.970], ["M9", 38.676, 160.370], ["M9", 38.676, 160.770], ["M9", 38.676, 161.170], ["M9", 38.676, 161.570], ["M9", 38.676, 161.970], ["M9", 38.676, 162.370], ["M9", 38.676, 162.770], ["M9", 38.676, 163.170], ["M9", 38.676, 163.570], ["M9", 38.676, 163.970], ["M9", 38.676, 164.370], ["M9", 38.676, 164.770], ["M9", 38.676, 165.170], ["M9", 38.676, 165.570], ["M9", 38.676, 165.970], ["M9", 38.676, 166.370], ["M9", 38.676, 166.770], ["M9", 38.676, 167.170], ["M9", 38.676, 167.570], ["M9", 38.676, 167.970], ["M9", 38.676, 168.370], ["M9", 38.676, 168.770], ["M9", 38.676, 169.170], ["M9", 38.676, 169.570], ["M9", 38.676, 169.970], ["M9", 38.676, 170.370], ["M9", 38.676, 170.770], ["M9", 38.676, 171.170], ["M9", 38.676, 171.570], ["M9", 38.676, 171.970], ["M9", 38.676, 172.370], ["M9", 38.676, 172.770], ["M9", 38.676, 173.170], ["M9", 85.236, 18.250], ["M9", 85.236, 18.660], ["M9", 85.236, 19.070], ["M9", 85.236, 19.480], ["M9", 85.236, 19.890], ["M9", 85.236, 20.300], ["M9", 85.236, 20.710], ["M9", 85.236, 21.120], ["M9", 85.236, 21.530], ["M9", 85.236, 21.940], ["M9", 85.236, 22.350], ["M9", 85.236, 22.760], ["M9", 85.236, 23.170], ["M9", 85.236, 57.570], ["M9", 85.236, 57.981], ["M9", 85.236, 58.391], ["M9", 85.236, 58.802], ["M9", 85.236, 59.212], ["M9", 85.236, 59.623], ["M9", 85.236, 60.033], ["M9", 85.236, 60.444], ["M9", 85.236, 60.854], ["M9", 85.236, 61.265], ["M9", 85.236, 61.675], ["M9", 85.236, 62.086], ["M9", 85.236, 62.496], ["M9", 85.236, 62.907], ["M9", 85.236, 63.317], ["M9", 85.236, 63.728], ["M9", 85.236, 64.138], ["M9", 85.236, 64.549], ["M9", 85.236, 64.959], ["M9", 85.236, 65.370], ["M9", 85.236, 65.781], ["M9", 85.236, 66.191], ["M9", 85.236, 66.602], ["M9", 85.236, 67.012], ["M9", 85.236, 67.423], ["M9", 85.236, 67.833], ["M9", 85.236, 68.244], ["M9", 85.236, 68.654], ["M9", 85.236, 69.065], ["M9", 85.236, 69.475], ["M9", 85.236, 69.886], ["M9", 85.236, 70.296], ["M9", 85.236, 70.707], ["M9", 85.236, 71.117], ["M9", 85.236, 71.528], ["M9", 85.236, 71.938], ["M9", 85.236, 72.349], ["M9", 85.236, 72.759], ["M9", 85.236, 73.170], ["M9", 85.236, 107.570], ["M9", 85.236, 107.981], ["M9", 85.236, 108.391], ["M9", 85.236, 108.802], ["M9", 85.236, 109.212], ["M9", 85.236, 109.623], ["M9", 85.236, 110.033], ["M9", 85.236, 110.444], ["M9", 85.236, 110.854], ["M9", 85.236, 111.265], ["M9", 85.236, 111.675], ["M9", 85.236, 112.086], ["M9", 85.236, 112.496], ["M9", 85.236, 112.907], ["M9", 85.236, 113.317], ["M9", 85.236, 113.728], ["M9", 85.236, 114.138], ["M9", 85.236, 114.549], ["M9", 85.236, 114.959], ["M9", 85.236, 115.370], ["M9", 85.236, 115.781], ["M9", 85.236, 116.191], ["M9", 85.236, 116.602], ["M9", 85.236, 117.012], ["M9", 85.236, 117.423], ["M9", 85.236, 117.833], ["M9", 85.236, 118.244], ["M9", 85.236, 118.654], ["M9", 85.236, 119.065], ["M9", 85.236, 119.475], ["M9", 85.236, 119.886], ["M9", 85.236, 120.296], ["M9", 85.236, 120.707], ["M9", 85.236, 121.117], ["M9", 85.236, 121.528], ["M9", 85.236, 121.938], ["M9", 85.236, 122.349], ["M9", 85.236, 122.759], ["M9", 85.236, 123.170], ["M9", 85.236, 157.570], ["M9", 85.236, 157.970], ["M9", 85.236, 158.370], ["M9", 85.236, 158.770], ["M9", 85.236, 159.170], ["M9", 85.236, 159.570], ["M9", 85.236, 159.970], ["M9", 85.236, 160.370], ["M9", 85.236, 160.770], ["M9", 85.236, 161.170], ["M9", 85.236, 161.570], ["M9", 85.236, 161.970], ["M9", 85.236, 162.370], ["M9", 85.236, 162.770], ["M9", 85.236, 163.170], ["M9", 85.236, 163.570], ["M9", 85.236, 163.970], ["M9", 85.236, 164.370], ["M9", 85.236, 164.770], ["M9", 85.236, 165.170], ["M9", 85.236, 165.570], ["M9", 85.236, 165.970], ["M9", 85.236, 166.370], ["M9", 85.236, 166.770], ["M9", 85.236, 167.170], ["M9", 85.236, 167.570], ["M9", 85.236, 167.970], ["M9", 85.236, 168.370], ["M9", 85.236, 168.770], ["M9", 85.236, 169.170], ["M9", 85.236, 169.570], ["M9", 85.236, 169.970], ["M9", 85.236, 170.370], ["M9", 85.236, 170.770], ["M9", 85.236, 171.170], ["M9", 85.236, 171.570], ["M9", 85.236, 171.970], ["M9", 85.236, 172.370], ["M9", 85.236, 172.770], ["M9", 85.236, 173.170], ["M9", 98.027, 8.170], ["M9", 98.027, 9.970], ["M9", 98.027, 11.770], ["M9", 98.027, 13.570], ["M9", 98.027, 15.370], ["M9", 98.027, 17.170], ["M9", 98.027, 18.970], ["M9", 98.027, 20.770], ["M9", 98.027, 22.570], ["M9", 98.027, 58.170], ["M9", 98.027, 59.770], ["M9", 98.027, 61.370], ["M9", 98.027, 62.970], ["M9", 98.027, 64.570], ["M9", 98.027, 66.170], ["M9", 98.027, 67.770], ["M9", 98.027, 69.370], ["M9", 98.027, 70.970], ["M9", 98.027, 72.570], ["M9", 98.027, 108.170], ["M9", 98.027, 109.770], ["M9", 98.027, 111.370], ["M9", 98.027, 112.970], ["M9", 98.027, 114.570], ["M9", 98.027, 116.170], ["M9", 98.027, 117.770], ["M9", 98.027, 119.370], ["M9", 98.027, 120.970], ["M9", 98.027, 122.570], ["M9", 98.027, 158.170], ["M9", 98.027, 159.970], ["M9", 98.027, 161.770], ["M9", 98.027, 163.570], ["M9", 98.027, 165.370], ["M9", 98.027, 167.170], ["M9", 98.027, 168.970], ["M9", 98.027, 170.770], ["M9", 98.027, 172.570], ["M9", 137.992, 8.170], ["M9", 137.992, 9.970], ["M9", 137.992, 11.770], ["M9", 137.992, 13.570], ["M9", 137.992, 15.370], ["M9", 137.992, 17.170], ["M9", 137.992, 18.970], ["M9", 137.992, 20.770], ["M9", 137.992, 22.570], ["M9", 137.992, 58.170], ["M9", 137.992, 59.770], ["M9", 137.992, 61.370], ["M9", 137.992, 62.970], ["M9", 137.992, 64.570], ["M9", 137.992, 66.170], ["M9", 137.992, 67.770], ["M9", 137.992, 69.370], ["M9", 137.992, 70.970], ["M9", 137.992, 72.570], ["M9", 137.992, 108.170], ["M9", 137.992, 109.770], ["M9", 137.992, 111.370], ["M9", 137.992, 112.970], ["M9", 137.992, 114.570], ["M9", 137.992, 116.170], ["M9", 137.992, 117.770], ["M9", 137.992, 119.370], ["M9", 137.992, 120.970], ["M9", 137.992, 122.570], ["M9", 137.992, 158.170], ["M9", 137.992, 159.970], ["M9", 137.992, 161.770], ["M9", 137.992, 163.570], ["M9", 137.992, 165.370], ["M9", 137.992, 167.170], ["M9", 137.992, 168.970], ["M9", 137.992, 170.770], ["M9", 137.992, 172.570], ["M9", 144.792, 8.170], ["M9", 144.792, 9.970], ["M9", 144.792, 11.770], ["M9", 144.792, 13.570], ["M9", 144.792, 15.370], ["M9", 144.792, 17.170], ["M9", 144.792, 18.970], ["M9", 144.792, 20.770], ["M9", 144.792, 22.570], ["M9", 144.792, 58.170], ["M9", 144.792, 59.770], ["M9", 144.792, 61.370], ["M9", 144.792, 62.970], ["M9", 144.792, 64.570], ["M9", 144.792, 66.170], ["M9", 144.792, 67.770], ["M9", 144.792, 69.370], ["M9", 144.792, 70.970], ["M9", 144.792, 72.570], ["M9", 144.792, 108.170], ["M9", 144.792, 109.770], ["M9", 144.792, 111.370], ["M9", 144.792, 112.970], ["M9", 144.792, 114.570], ["M9", 144.792, 116.170], ["M9", 144.792, 117.770], ["M9", 144.792, 119.370], ["M9", 144.792, 120.970], ["M9", 144.792, 122.570], ["M9", 144.792, 158.170], ["M9", 144.792, 159.970], ["M9", 144.792, 161.770], ["M9", 144.792, 163.570], ["M9", 144.792, 165.370], ["M9", 144.792, 167.170], ["M9", 144.792, 168.970], ["M9", 144.792, 170.770], ["M9", 144.792, 172.570], ["M9", 185.885, 8.170], ["M9", 185.885, 9.970], ["M9", 185.885, 11.770], ["M9", 185.885, 13.570], ["M9", 185.885, 15.370], ["M9", 185.885, 17.170], ["M9", 185.885, 18.970], ["M9", 185.885, 20.770], ["M9", 185.885, 22.570], ["M9", 185.885, 58.170], ["M9", 185.885, 59.770], ["M9", 185.885, 61.370], ["M9", 185.885, 62.970], ["M9", 185.885, 64.570], ["M9", 185.885, 66.170], ["M9", 185.885, 67.770], ["M9", 185.885, 69.370], ["M9", 185.885, 70.970], ["M9", 185.885, 72.570], ["M9", 185.885, 108.170], ["M9", 185.885, 109.770], ["M9", 185.885, 111.370], ["M9", 185.885, 112.970], ["M9", 185.885, 114.570], ["M9", 185.885, 116.170], ["M9", 185.885, 117.770], ["M9", 185.885, 119.370], ["M9", 185.885, 120.970], ["M9", 185.885, 122.570], ["M9", 185.885, 158.170], ["M9", 185.885, 159.970], ["M9", 185.885, 161.770], ["M9", 185.885, 163.570], ["M9", 185.885, 165.370], ["M9", 185.885, 167.170], ["M9", 185.885, 168.970], ["M9", 185.885, 170.770], ["M9", 185.885, 172.570], ["M9", 192.662, 8.170], ["M9", 192.662, 9.970], ["M9", 192.662, 11.770], ["M9", 192.662, 13.570], ["M9", 192.662, 15.370], ["M9", 192.662, 17.170], ["M9", 192.662, 18.970], ["M9", 192.662, 20.770], ["M9", 192.662, 22.570], ["M9", 192.662, 58.170], ["M9", 192.662, 59.770], ["M9", 192.662, 61.370], ["M9", 192.662, 62.970], ["M9", 192.662, 64.570], ["M9", 192.662, 66.170], ["M9", 192.662, 67.770], ["M9", 192.662, 69.370], ["M9", 192.662, 70.970], ["M9", 192.662, 72.570], ["M9", 192.662, 108.170], ["M9", 192.662, 109.770], ["M9", 192.662, 111.370], ["M9", 192.662, 112.970], ["M9", 192.662, 114.570], ["M9", 192.662, 116.170], ["M9", 192.662, 117.770], ["M9", 192.662, 119.370], ["M9", 192.662, 120.970], ["M9", 192.662, 122.570], ["M9", 192.662, 158.170], ["M9", 192.662, 159.970], ["M9", 192.662, 161.770], ["M9", 192.662, 163.570], ["M9", 192.662, 165.370], ["M9", 192.662, 167.170], ["M9", 192.662, 168.970], ["M9", 192.662, 170.770], ["M9", 192.662, 172.570], ["M9", 199.236, 18.250], ["M9", 199.236, 18.660], ["M9", 199.236, 19.070], ["M9", 199.236, 19.480], ["M9", 199.236, 19.890], ["M9", 199.236, 20.300], ["M9", 199.236, 20.710], ["M9", 199.236, 21.120], ["M9", 199.236, 21.530], ["M9", 199.236, 21.940], ["M9", 199.236, 22.350], ["M9", 199.236, 22.760], ["M9", 199.236, 23.170], ["M9", 199.236, 57.570], ["M9", 199.236, 57.981], ["M9", 199.236, 58.391], ["M9", 199.236, 58.802], ["M9", 199.236, 59.212], ["M9", 199.236, 59.623], ["M9", 199.236, 60.033], ["M9", 199.236, 60.444], ["M9", 199.236, 60.854], ["M9", 199.236, 61.265], ["M9", 199.236, 61.675], ["M9", 199.236, 62.086], ["M9", 199.236, 62.496], ["M9", 199.236, 62.907], ["M9", 199.236, 63.317], ["M9", 199.236, 63.728], ["M9", 199.236, 64.138], ["M9", 199.236, 64.549], ["M9", 199.236, 64.959], ["M9", 199.236, 65.370], ["M9", 199.236, 65.781], ["M9", 199.236, 66.191], ["M9", 199.236, 66.602], ["M9", 199.236, 67.012], ["M9", 199.236, 67.423], ["M9", 199.236, 67.833], ["M9", 199.236, 68.244], ["M9", 199.236, 68.654], ["M9", 199.236, 69.065], ["M9", 199.236, 69.475], ["M9", 199.236, 69.886], ["M9", 199.236, 70.296], ["M9", 199.236, 70.707], ["M9", 199.236, 71.117], ["M9", 199.236, 71.528], ["M9", 199.236, 71.938], ["M9", 199.236, 72.349], ["M9", 199.236, 72.759], ["M9", 199.236, 73.170], ["M9", 199.236, 107.570], ["M9", 199.236, 107.981], ["M9", 199.236, 108.391], ["M9", 199.236, 108.802], ["M9", 199.236, 109.212], ["M9", 199.236, 109.623], ["M9", 199.236, 110.033], ["M9", 199.236, 110.444], ["M9", 199.236, 110.854], ["M9", 199.236, 111.265], ["M9", 199.236, 111.675], ["M9", 199.236, 112.086], ["M9", 199.236, 112.496], ["M9", 199.236, 112.907], ["M9", 199.236, 113.317], ["M9", 199.236, 113.728], ["M9", 199.236, 114.138], ["M9", 199.236, 114.549], ["M9", 199.236, 114.959], ["M9", 199.236, 115.370], ["M9", 199.236, 115.781], ["M9", 199.236, 116.191], ["M9", 199.236, 116.602], ["M9", 199.236, 117.012], ["M9", 199.236, 117.423], ["M9", 199.236, 117.833], ["M9", 199.236, 118.244], ["M9", 199.236, 118.654], ["M9", 199.236, 119.065], ["M9", 199.236, 119.475], ["M9", 199.236, 119.886], ["M9", 199.236, 120.296], ["M9", 199.236, 120.707], ["M9", 199.236, 121.117], ["M9", 199.236, 121.528], ["M9", 199.236, 121.938], ["M9", 199.236, 122.349], ["M9", 199.236, 122.759], ["M9", 199.236, 123.170], ["M9", 199.236, 157.570], ["M9", 199.236, 157.970], ["M9", 199.236, 158.370], ["M9", 199.236, 158.770], ["M9", 199.236, 159.170], ["M9", 199.236, 159.570], ["M9", 199.236, 159.970], ["M9", 199.236, 160.370], ["M9", 199.236, 160.770], ["M9", 199.236, 161.170], ["M9", 199.236, 161.570], ["M9", 199.236, 161.970], ["M9", 199.236, 162.370], ["M9", 199.236, 162.770], ["M9", 199.236, 163.170], ["M9", 199.236, 163.570], ["M9", 199.236, 163.970], ["M9", 199.236, 164.370], ["M9", 199.236, 164.770], ["M9", 199.236, 165.170], ["M9", 199.236, 165.570], ["M9", 199.236, 165.970], ["M9", 199.236, 166.370], ["M9", 199.236, 166.770], ["M9", 199.236, 167.170], ["M9", 199.236, 167.570], ["M9", 199.236, 167.970], ["M9", 199.236, 168.370], ["M9", 199.236, 168.770], ["M9", 199.236, 169.170], ["M9", 199.236, 169.570], ["M9", 199.236, 169.970], ["M9", 199.236, 170.370], ["M9", 199.236, 170.770], ["M9", 199.236, 171.170], ["M9", 199.236, 171.570], ["M9", 199.236, 171.970], ["M9", 199.236, 172.370], ["M9", 199.236, 172.770], ["M9", 199.236, 173.170], ["M9", 239.210, 8.170], ["M9", 239.210, 9.970], ["M9", 239.210, 11.770], ["M9", 239.210, 13.570], ["M9", 239.210, 15.370], ["M9", 239.210, 17.170], ["M9", 239.210, 18.970], ["M9", 239.210, 20.770], ["M9", 239.210, 22.570], ["M9", 239.210, 58.170], ["M9", 239.210, 59.770], ["M9", 239.210, 61.370], ["M9", 239.210, 62.970], ["M9", 239.210, 64.570], ["M9", 239.210, 66.170], ["M9", 239.210, 67.770], ["M9", 239.210, 69.370], ["M9", 239.210, 70.970], ["M9", 239.210, 72.570], ["M9", 239.210, 108.170], ["M9", 239.210, 109.770], ["M9", 239.210, 111.370], ["M9", 239.210, 112.970], ["M9", 239.210, 114.570], ["M9", 239.210, 116.170], ["M9", 239.210, 117.770], ["M9", 239.210, 119.370], ["M9", 239.210, 120.970], ["M9", 239.210, 122.570], ["M9", 239.210, 158.170], ["M9", 239.210, 159.970], ["M9", 239.210, 161.770], ["M9", 239.210, 163.570], ["M9", 239.210, 165.370], ["M9", 239.210, 167.170], ["M9", 239.210, 168.970], ["M9", 239.210, 170.770], ["M9", 239.210, 172.570], ["M9", 245.716, 18.250], ["M9", 245.716, 18.660], ["M9", 245.716, 19.070], ["M9", 245.716, 19.480], ["M9", 245.716, 19.890], ["M9", 245.716, 20.300], ["M9", 245.716, 20.710], ["M9", 245.716, 21.120], ["M9", 245.716, 21.530], ["M9", 245.716, 21.940], ["M9", 245.716, 22.350], ["M9", 245.716, 22.760], ["M9", 245.716, 23.170], ["M9", 245.716, 57.570], ["M9", 245.716, 57.981], ["M9", 245.716, 58.391], ["M9", 245.716, 58.802], ["M9", 245.716, 59.212], ["M9", 245.716, 59.623], ["M9", 245.716, 60.033], ["M9", 245.716, 60.444], ["M9", 245.716, 60.854], ["M9", 245.716, 61.265], ["M9", 245.716, 61.675], ["M9", 245.716, 62.086], ["M9", 245.716, 62.496], ["M9", 245.716, 62.907], ["M9", 245.716, 63.317], ["M9", 245.716, 63.728], ["M9", 245.716, 64.138], ["M9", 245.716, 64.549], ["M9", 245.716, 64.959], ["M9", 245.716, 65.370], ["M9", 245.716, 65.781], ["M9", 245.716, 66.191], ["M9", 245.716, 66.602], ["M9", 245.716, 67.012], ["M9", 245.716, 67.423], ["M9", 245.716, 67.833], ["M9", 245.716, 68.244], ["M9", 245.716, 68.654], ["M9", 245.716, 69.065], ["M9", 245.716, 69.475], ["M9", 245.716, 69.886], ["M9", 245.716, 70.296], ["M9", 245.716, 70.707], ["M9", 245.716, 71.117], ["M9", 245.716, 71.528], ["M9", 245.716, 71.938], ["M9", 245.716, 72.349], ["M9", 245.716, 72.759], ["M9", 245.716, 73.170], ["M9", 245.716, 107.570], ["M9", 245.716, 107.981], ["M9", 245.716, 108.391], ["M9", 245.716, 108.802], ["M9", 245.716, 109.212], ["M9", 245.716, 109.623], ["M9", 245.716, 110.033], ["M9", 245.716, 110.444], ["M9", 245.716, 110.854], ["M9", 245.716, 111.265], ["M9", 245.716, 111.675], ["M9", 245.716, 112.086], ["M9", 245.716, 112.496], ["M9", 245.716, 112.907], ["M9", 245.716, 113.317], ["M9", 245.716, 113.728], ["M9", 245.716, 114.138], ["M9", 245.716, 114.549], ["M9", 245.716, 114.959], ["M9", 245.716, 115.370], ["M9", 245.716, 115.781], ["M9", 245.716, 116.191], ["M9", 245.716, 116.602], ["M9", 245.716, 117.012], ["M9", 245.716, 117.423], ["M9", 245.716, 117.833], ["M9", 245.716, 118.244], ["M9", 245.716, 118.654], ["M9", 245.716, 119.065], ["M9", 245.716, 119.475], ["M9", 245.716, 119.886], ["M9", 245.716, 120.296], ["M9", 245.716, 120.707], ["M9", 245.716, 121.117], ["M9", 245.716, 121.528], ["M9", 245.716, 121.938], ["M9", 245.716, 122.349], ["M9", 245.716, 122.759], ["M9", 245.716, 123.170], ["M9", 245.716, 157.570], ["M9", 245.716, 157.970], ["M9", 245.716, 158.370], ["M9", 245.716, 158.770], ["M9", 245.716, 159.170], ["M9", 245.716, 159.570], ["M9", 245.716, 159.970], ["M9", 245.716, 160.370], ["M9", 245.716, 160.770], ["M9", 245.716, 161.170], ["M9", 245.716, 161.570], ["M9", 245.716, 161.970], ["M9", 245.716, 162.370], ["M9", 245.716, 162.770], ["M9", 245.716, 163.170], ["M9", 245.716, 163.570], ["M9", 245.716, 163.970], ["M9", 245.716, 164.370], ["M9", 245.716, 164.770], ["M9", 245.716, 165.170], ["M9", 245.716, 165.570], ["M9", 245.716, 165.970], ["M9", 245.716, 166.370], ["M9", 245.716, 166.770], ["M9", 245.716, 167.170], ["M9", 245.716, 167.570], ["M9", 245.716, 167.970], ["M9", 245.716, 168.370], ["M9", 245.716, 168.770], ["M9", 245.716, 169.170], ["M9", 245.716, 169.570], ["M9", 245.716, 169.970], ["M9", 245.716, 170.370], ["M9", 245.716, 170.770], ["M9", 245.716, 171.170], ["M9", 245.716, 171.570], ["M9", 245.716, 171.970], ["M9", 245.716, 172.370], ["M9", 245.716, 172.770], ["M9", 245.716, 173.170], ["M9", 285.758, 8.170], ["M9", 285.758, 9.970], ["M9", 285.758, 11.770], ["M9", 285.758, 13.570], ["M9", 285.758, 15.370], ["M9", 285.758, 17.170], ["M9", 285.758, 18.970], ["M9", 285.758, 20.770], ["M9", 285.758, 22.570], ["M9", 285.758, 58.170], ["M9", 285.758, 59.770], ["M9", 285.758, 61.370], ["M9", 285.758, 62.970], ["M9", 285.758, 64.570], ["M9", 285.758, 66.170], ["M9", 285.758, 67.770], ["M9", 285.758, 69.370], ["M9", 285.758, 70.970], ["M9", 285.758, 72.570], ["M9", 285.758, 108.170], ["M9", 285.758, 109.770], ["M9", 285.758, 111.370], ["M9", 285.758, 112.970], ["M9", 285.758, 114.570], ["M9", 285.758, 116.170], ["M9", 285.758, 117.770], ["M9", 285.758, 119.370], ["M9", 285.758, 120.970], ["M9", 285.758, 122.570], ["M9", 285.758, 158.170], ["M9", 285.758, 159.970], ["M9", 285.758, 161.770], ["M9", 285.758, 163.570], ["M9", 285.758, 165.370], ["M9", 285.758, 167.170], ["M9", 285.758, 168.970], ["M9", 285.758, 170.770], ["M9", 285.758, 172.570], ["M9", 297.098, 8.170], ["M9", 297.098, 9.970], ["M9", 297.098, 11.770], ["M9", 297.098, 13.570], ["M9", 297.098, 15.370], ["M9", 297.098, 17.170], ["M9", 297.098, 18.970], ["M9", 297.098, 20.770], ["M9", 297.098, 22.570], ["M9", 297.098, 58.170], ["M9", 297.098, 59.770], ["M9", 297.098, 61.370], ["M9", 297.098, 62.970], ["M9", 297.098, 64.570], ["M9", 297.098, 66.170], ["M9", 297.098, 67.770], ["M9", 297.098, 69.370], ["M9", 297.098, 70.970], ["M9", 297.098, 72.570], ["M9", 297.098, 108.170], ["M9", 297.098, 109.770], ["M9", 297.098, 111.370], ["M9", 297.098, 112.970], ["M9", 297.098, 114.570], ["M9", 297.098, 116.170], ["M9", 297.098, 117.770], ["M9", 297.098, 119.370], ["M9", 297.098, 120.970], ["M9", 297.098, 122.570], ["M9", 297.098, 158.170], ["M9", 297.098, 159.970], ["M9", 297.098, 161.770], ["M9", 297.098, 163.570], ["M9", 297.098, 165.370], ["M9", 297.098, 167.170], ["M9", 297.098, 168.970], ["M9", 297.098, 170.770], ["M9", 297.098, 172.570]]
sources.VSS = [["M9", 10.760, 33.170], ["M9", 10.760, 34.770], ["M9", 10.760, 36.370], ["M9", 10.760, 37.970], ["M9", 10.760, 39.570], ["M9", 10.760, 41.170], ["M9", 10.760, 42.770], ["M9", 10.760, 44.370], ["M9", 10.760, 45.970], ["M9", 10.760, 47.570], ["M9", 10.760, 83.170], ["M9", 10.760, 84.770], ["M9", 10.760, 86.370], ["M9", 10.760, 87.970], ["M9", 10.760, 89.570], ["M9", 10.760, 91.170], ["M9", 10.760, 92.770], ["M9", 10.760, 94.370], ["M9", 10.760, 95.970], ["M9", 10.760, 97.570], ["M9", 10.760, 133.170], ["M9", 10.760, 134.970], ["M9", 10.760, 136.770], ["M9", 10.760, 138.570], ["M9", 10.760, 140.370], ["M9", 10.760, 142.170], ["M9", 10.760, 143.970], ["M9", 10.760, 145.770], ["M9", 10.760, 147.570], ["M9", 10.760, 183.170], ["M9", 10.760, 184.970], ["M9", 10.760, 186.770], ["M9", 10.760, 188.570], ["M9", 10.760, 190.370], ["M9", 10.760, 192.170], ["M9", 10.760, 193.970], ["M9", 10.760, 195.770], ["M9", 10.760, 197.570], ["M9", 21.348, 33.170], ["M9", 21.348, 34.770], ["M9", 21.348, 36.370], ["M9", 21.348, 37.970], ["M9", 21.348, 39.570], ["M9", 21.348, 41.170], ["M9", 21.348, 42.770], ["M9", 21.348, 44.370], ["M9", 21.348, 45.970], ["M9", 21.348, 47.570], ["M9", 21.348, 83.170], ["M9", 21.348, 84.770], ["M9", 21.348, 86.370], ["M9", 21.348, 87.970], ["M9", 21.348, 89.570], ["M9", 21.348, 91.170], ["M9", 21.348, 92.770], ["M9", 21.348, 94.370], ["M9", 21.348, 95.970], ["M9", 21.348, 97.570], ["M9", 21.348, 133.170], ["M9", 21.348, 134.970], ["M9", 21.348, 136.770], ["M9", 21.348, 138.570], ["M9", 21.348, 140.370], ["M9", 21.348, 142.170], ["M9", 21.348, 143.970], ["M9", 21.348, 145.770], ["M9", 21.348, 147.570], ["M9", 21.348, 183.170], ["M9", 21.348, 184.970], ["M9", 21.348, 186.770], ["M9", 21.348, 188.570], ["M9", 21.348, 190.370], ["M9", 21.348, 192.170], ["M9", 21.348, 193.970], ["M9", 21.348, 195.770], ["M9", 21.348, 197.570], ["M9", 61.056, 33.170], ["M9", 61.056, 34.770], ["M9", 61.056, 36.370], ["M9", 61.056, 37.970], ["M9", 61.056, 39.570], ["M9", 61.056, 41.170], ["M9", 61.056, 42.770], ["M9", 61.056, 44.370], ["M9", 61.056, 45.970], ["M9", 61.056, 47.570], ["M9", 61.056, 83.170], ["M9", 61.056, 84.770], ["M9", 61.056, 86.370], ["M9", 61.056, 87.970], ["M9", 61.056, 89.570], ["M9", 61.056, 91.170], ["M9", 61.056, 92.770], ["M9", 61.056, 94.370], ["M9", 61.056, 95.970], ["M9", 61.056, 97.570], ["M9", 61.056, 133.170], ["M9", 61.056, 134.970], ["M9", 61.056, 136.770], ["M9", 61.056, 138.570], ["M9", 61.056, 140.370], ["M9", 61.056, 142.170], ["M9", 61.056, 143.970], ["M9", 61.056, 145.770], ["M9", 61.056, 147.570], ["M9", 61.056, 183.170], ["M9", 61.056, 184.970], ["M9", 61.056, 186.770], ["M9", 61.056, 188.570], ["M9", 61.056, 190.370], ["M9", 61.056, 192.170], ["M9", 61.056, 193.970], ["M9", 61.056, 195.770], ["M9", 61.056, 197.570], ["M9", 67.914, 33.170], ["M9", 67.914, 34.770], ["M9", 67.914, 36.370], ["M9", 67.914, 37.970], ["M9", 67.914, 39.570], ["M9", 67.914, 41.170], ["M9", 67.914, 42.770], ["M9", 67.914, 44.370], ["M9", 67.914, 45.970], ["M9", 67.914, 47.570], ["M9", 67.914, 83.170], ["M9", 67.914, 84.770], ["M9", 67.914, 86.370], ["M9", 67.914, 87.970], ["M9", 67.914, 89.570], ["M9", 67.914, 91.170], ["M9", 67.914, 92.770], ["M9", 67.914, 94.370], ["M9", 67.914, 95.970], ["M9", 67.914, 97.570], ["M9", 67.914, 133.170], ["M9", 67.914, 134.970], ["M9", 67.914, 136.770], ["M9", 67.914, 138.570], ["M9", 67.914, 140.370], ["M9", 67.914, 142.170], ["M9", 67.914, 143.970], ["M9", 67.914, 145.770], ["M9", 67.914, 147.570], ["M9", 67.914, 183.170], ["M9", 67.914, 184.970], ["M9", 67.914, 186.770], ["M9", 67.914, 188.570], ["M9", 67.914, 190.370], ["M9", 67.914, 192.170], ["M9", 67.914, 193.970], ["M9", 67.914, 195.770], ["M9", 67.914, 197.570], ["M9", 74.691, 33.170], ["M9", 74.691, 34.770], ["M9", 74.691, 36.370], ["M9", 74.691, 37.970], ["M9", 74.691, 39.570], ["M9", 74.691, 41.170], ["M9", 74.691, 42.770], ["M9", 74.691, 44.370], ["M9", 74.691, 45.970], ["M9", 74.691, 47.570], ["M9", 74.691, 83.170], ["M9", 74.691, 84.770], ["M9", 74.691, 86.370], ["M9", 74.691, 87.970], ["M9", 74.691, 89.570], ["M9", 74.691, 91.170], ["M9", 74.691, 92.770], ["M9", 74.691, 94.370], ["M9", 74.691, 95.970], ["M9", 74.691, 97.570], ["M9", 74.691, 133.170], ["M9", 74.691, 134.970], ["M9", 74.691, 136.770], ["M9", 74.691, 138.570], ["M9", 74.691, 140.370], ["M9", 74.691, 142.170], ["M9", 74.691, 143.970], ["M9", 74.691, 145.770], ["M9", 74.691, 147.570], ["M9", 74.691, 183.170], ["M9", 74.691, 184.970], ["M9", 74.691, 186.770], ["M9", 74.691, 188.570], ["M9", 74.691, 190.370], ["M9", 74.691, 192.170], ["M9", 74.691, 193.970], ["M9", 74.691, 195.770], ["M9", 74.691, 197.570], ["M9", 118.397, 33.170], ["M9", 118.397, 34.770], ["M9", 118.397, 36.370], ["M9", 118.397, 37.970], ["M9", 118.397, 39.570], ["M9", 118.397, 41.170], ["M9", 118.397, 42.770], ["M9", 118.397, 44.370], ["M9", 118.397, 45.970], ["M9", 118.397, 47.570], ["M9", 118.397, 83.170], ["M9", 118.397, 84.770], ["M9", 118.397, 86.370], ["M9", 118.397, 87.970], ["M9", 118.397, 89.570], ["M9", 118.397, 91.170], ["M9", 118.397, 92.770], ["M9", 118.397, 94.370], ["M9", 118.397, 95.970], ["M9", 118.397, 97.570], ["M9", 118.397, 133.170], ["M9", 118.397, 134.970], ["M9", 118.397, 136.770], ["M9", 118.397, 138.570], ["M9", 118.397, 140.370], ["M9", 118.397, 142.170], ["M9", 118.397, 143.970], ["M9", 118.397, 145.770], ["M9", 118.397, 147.570], ["M9", 118.397, 183.170], ["M9", 118.397, 184.970], ["M9", 118.397, 186.770], ["M9", 118.397, 188.570], ["M9", 118.397, 190.370], ["M9", 118.397, 192.170], ["M9", 118.397, 193.970], ["M9", 118.397, 195.770], ["M9", 118.397, 197.570], ["M9", 171.133, 33.170], ["M9", 171.133, 34.770], ["M9", 171.133, 36.370], ["M9", 171.133, 37.970], ["M9", 171.133, 39.570], ["M9", 171.133, 41.170], ["M9", 171.133, 42.770], ["M9", 171.133, 44.370], ["M9", 171.133, 45.970], ["M9", 171.133, 47.570], ["M9", 171.133, 83.170], ["M9", 171.133, 84.770], ["M9", 171.133, 86.370], ["M9", 171.133, 87.970], ["M9", 171.133, 89.570], ["M9", 171.133, 91.170], ["M9", 171.133, 92.770], ["M9", 171.133, 94.370], ["M9", 171.133, 95.970], ["M9", 171.133, 97.570], ["M9", 171.133, 133.170], ["M9", 171.133, 134.970], ["M9", 171.133, 136.770], ["M9", 171.133, 138.570], ["M9", 171.133, 140.370], ["M9", 171.133, 142.170], ["M9", 171.133, 143.970], ["M9", 171.133, 145.770], ["M9", 171.133, 147.570], ["M9", 171.133, 183.170], ["M9", 171.133, 184.970], ["M9", 171.133, 186.770], ["M9", 171.133, 188.570], ["M9", 171.133, 190.370], ["M9", 171.133, 192.170], ["M9", 171.133, 193.970], ["M9", 171.133, 195.770], ["M9", 171.133, 197.570], ["M9", 214.821, 33.170], ["M9", 214.821, 34.770], ["M9", 214.821, 36.370], ["M9", 214.821, 37.970], ["M9", 214.821, 39.570], ["M9", 214.821, 41.170], ["M9", 214.821, 42.770], ["M9", 214.821, 44.370], ["M9", 214.821, 45.970], ["M9", 214.821, 47.570], ["M9", 214.821, 83.170], ["M9", 214.821, 84.770], ["M9", 214.821, 86.370], ["M9", 214.821, 87.970], ["M9", 214.821, 89.570], ["M9", 214.821, 91.170], ["M9", 214.821, 92.770], ["M9", 214.821, 94.370], ["M9", 214.821, 95.970], ["M9", 214.821, 97.570], ["M9", 214.821, 133.170], ["M9", 214.821, 134.970], ["M9", 214.821, 136.770], ["M9", 214.821, 138.570], ["M9", 214.821, 140.370], ["M9", 214.821, 142.170], ["M9", 214.821, 143.970], ["M9", 214.821, 145.770], ["M9", 214.821, 147.570], ["M9", 214.821, 183.170], ["M9", 214.821, 184.970], ["M9", 214.821, 186.770], ["M9", 214.821, 188.570], ["M9", 214.821, 190.370], ["M9", 214.821, 192.170], ["M9", 214.821, 193.970], ["M9", 214.821, 195.770], ["M9", 214.821, 197.570], ["M9", 221.598, 33.170], ["M9", 221.598, 34.770], ["M9", 221.598, 36.370], ["M9", 221.598, 37.970], ["M9", 221.598, 39.570], ["M9", 221.598, 41.170], ["M9", 221.598, 42.770], ["M9", 221.598, 44.370], ["M9", 221.598, 45.970], ["M9", 221.598, 47.570], ["M9", 221.598, 83.170], ["M9", 221.598, 84.770], ["M9", 221.598, 86.370], ["M9", 221.598, 87.970], ["M9", 221.598, 89.570], ["M9", 221.598, 91.170], ["M9", 221.598, 92.770], ["M9", 221.598, 94.370], ["M9", 221.598, 95.970], ["M9", 221.598, 97.570], ["M9", 221.598, 133.170], ["M9", 221.598, 134.970], ["M9", 221.598, 136.770], ["M9", 221.598, 138.570], ["M9", 221.598, 140.370], ["M9", 221.598, 142.170], ["M9", 221.598, 143.970], ["M9", 221.598, 145.770], ["M9", 221.598, 147.570], ["M9", 221.598, 183.170], ["M9", 221.598, 184.970], ["M9", 221.598, 186.770], ["M9", 221.598, 188.570], ["M9", 221.598, 190.370], ["M9", 221.598, 192.170], ["M9", 221.598, 193.970], ["M9", 221.598, 195.770], ["M9", 221.598, 197.570], ["M9", 261.369, 33.170], ["M9", 261.369, 34.770], ["M9", 261.369, 36.370], ["M9", 261.369, 37.970], ["M9", 261.369, 39.570], ["M9", 261.369, 41.170], ["M9", 261.369, 42.770], ["M9", 261.369, 44.370], ["M9", 261.369, 45.970], ["M9", 261.369, 47.570], ["M9", 261.369, 83.170], ["M9", 261.369, 84.770], ["M9", 261.369, 86.370], ["M9", 261.369, 87.970], ["M9", 261.369, 89.570], ["M9", 261.369, 91.170], ["M9", 261.369, 92.770], ["M9", 261.369, 94.370], ["M9", 261.369, 95.970], ["M9", 261.369, 97.570], ["M9", 261.369, 133.170], ["M9", 261.369, 134.970], ["M9", 261.369, 136.770], ["M9", 261.369, 138.570], ["M9", 261.369, 140.370], ["M9", 261.369, 142.170], ["M9", 261.369, 143.970], ["M9", 261.369, 145.770], ["M9", 261.369, 147.570], ["M9", 261.369, 183.170], ["M9", 261.369, 184.970], ["M9", 261.369, 186.770], ["M9", 261.369, 188.570], ["M9", 261.369, 190.370], ["M9", 261.369, 192.170], ["M9", 261.369, 193.970], ["M9", 261.369, 195.770], ["M9", 261.369, 197.570], ["M9", 268.146, 33.170], ["M9", 268.146, 34.770], ["M9", 268.146, 36.370], ["M9", 268.146, 37.970], ["M9", 268.146, 39.570], ["M9", 268.146, 41.170], ["M9", 268.146, 42.770], ["M9", 268.146, 44.370], ["M9", 268.146, 45.970], ["M9", 268.146, 47.570], ["M9", 268.146, 83.170], ["M9", 268.146, 84.770], ["M9", 268.146, 86.370], ["M9", 268.146, 87.970], ["M9", 268.146, 89.570], ["M9", 268.146, 91.170], ["M9", 268.146, 92.770], ["M9", 268.146, 94.370], ["M9", 268.146, 95.970], ["M9", 268.146, 97.570], ["M9", 268.146, 133.170], ["M9", 268.146, 134.970], ["M9", 268.146, 136.770], ["M9", 268.146, 138.570], ["M9", 268.146, 140.370], ["M9", 268.146, 142.170], ["M9", 268.146, 143.970], ["M9", 268.146, 145.770], ["M9", 268.146, 147.570], ["M9", 268.146, 183.170], ["M9", 268.146, 184.970], ["M9", 268.146, 186.770], ["M9", 268.146, 188.570], ["M9", 268.146, 190.370], ["M9", 268.146, 192.170], ["M9", 268.146, 193.970], ["M9", 268.146, 195.770], ["M9", 268.146, 197.570]]
