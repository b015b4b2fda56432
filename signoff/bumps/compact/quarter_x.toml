# Feed points with both bump grids 12.5 um east and 0 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 7.960, 33.170], ["M9", 7.960, 34.770], ["M9", 7.960, 36.370], ["M9", 7.960, 37.970], ["M9", 7.960, 39.570], ["M9", 7.960, 41.170], ["M9", 7.960, 42.770], ["M9", 7.960, 44.370], ["M9", 7.960, 45.970], ["M9", 7.960, 47.570], ["M9", 7.960, 83.170], ["M9", 7.960, 84.770], ["M9", 7.960, 86.370], ["M9", 7.960, 87.970], ["M9", 7.960, 89.570], ["M9", 7.960, 91.170], ["M9", 7.960, 92.770], ["M9", 7.960, 94.370], ["M9", 7.960, 95.970], ["M9", 7.960, 97.570], ["M9", 7.960, 133.170], ["M9", 7.960, 134.970], ["M9", 7.960, 136.770], ["M9", 7.960, 138.570], ["M9", 7.960, 140.370], ["M9", 7.960, 142.170], ["M9", 7.960, 143.970], ["M9", 7.960, 145.770], ["M9", 7.960, 147.570], ["M9", 7.960, 183.170], ["M9", 7.960, 184.970], ["M9", 7.960, 186.770], ["M9", 7.960, 188.570], ["M9", 7.960, 190.370], ["M9", 7.960, 192.170], ["M9", 7.960, 193.970], ["M9", 7.960, 195.770], ["M9", 7.960, 197.570], ["M9", 51.479, 33.170], ["M9", 51.479, 34.770], ["M9", 51.479, 36.370], ["M9", 51.479, 37.970], ["M9", 51.479, 39.570], ["M9", 51.479, 41.170], ["M9", 51.479, 42.770], ["M9", 51.479, 44.370], ["M9", 51.479, 45.970], ["M9", 51.479, 47.570], ["M9", 51.479, 83.170], ["M9", 51.479, 84.770], ["M9", 51.479, 86.370], ["M9", 51.479, 87.970], ["M9", 51.479, 89.570], ["M9", 51.479, 91.170], ["M9", 51.479, 92.770], ["M9", 51.479, 94.370], ["M9", 51.479, 95.970], ["M9", 51.479, 97.570], ["M9", 51.479, 133.170], ["M9", 51.479, 134.970], ["M9", 51.479, 136.770], ["M9", 51.479, 138.570], ["M9", 51.479, 140.370], ["M9", 51.479, 142.170], ["M9", 51.479, 143.970], ["M9", 51.479, 145.770], ["M9", 51.479, 147.570], ["M9", 51.479, 183.170], ["M9", 51.479, 184.970], ["M9", 51.479, 186.770], ["M9", 51.479, 188.570], ["M9", 51.479, 190.370], ["M9", 51.479, 192.170], ["M9", 51.479, 193.970], ["M9", 51.479, 195.770], ["M9", 51.479, 197.570], ["M9", 58.256, 33.170], ["M9", 58.256, 34.770], ["M9", 58.256, 36.370], ["M9", 58.256, 37.970], ["M9", 58.256, 39.570], ["M9", 58.256, 41.170], ["M9", 58.256, 42.770], ["M9", 58.256, 44.370], ["M9", 58.256, 45.970], ["M9", 58.256, 47.570], ["M9", 58.256, 83.170], ["M9", 58.256, 84.770], ["M9", 58.256, 86.370], ["M9", 58.256, 87.970], ["M9", 58.256, 89.570], ["M9", 58.256, 91.170], ["M9", 58.256, 92.770], ["M9", 58.256, 94.370], ["M9", 58.256, 95.970], ["M9", 58.256, 97.570], ["M9", 58.256, 133.170], ["M9", 58.256, 134.970], ["M9", 58.256, 136.770], ["M9", 58.256, 138.570], ["M9", 58.256, 140.370], ["M9", 58.256, 142.170], ["M9", 58.256, 143.970], ["M9", 58.256, 145.770], ["M9", 58.256, 147.570], ["M9", 58.256, 183.170], ["M9", 58.256, 184.970], ["M9", 58.256, 186.770], ["M9", 58.256, 188.570], ["M9", 58.256, 190.370], ["M9", 58.256, 192.170], ["M9", 58.256, 193.970], ["M9", 58.256, 195.770], ["M9", 58.256, 197.570], ["M9", 98.027, 33.170], ["M9", 98.027, 34.770], ["M9", 98.027, 36.370], ["M9", 98.027, 37.970], ["M9", 98.027, 39.570], ["M9", 98.027, 41.170], ["M9", 98.027, 42.770], ["M9", 98.027, 44.370], ["M9", 98.027, 45.970], ["M9", 98.027, 47.570], ["M9", 98.027, 83.170], ["M9", 98.027, 84.770], ["M9", 98.027, 86.370], ["M9", 98.027, 87.970], ["M9", 98.027, 89.570], ["M9", 98.027, 91.170], ["M9", 98.027, 92.770], ["M9", 98.027, 94.370], ["M9", 98.027, 95.970], ["M9", 98.027, 97.570], ["M9", 98.027, 133.170], ["M9", 98.027, 134.970], ["M9", 98.027, 136.770], ["M9", 98.027, 138.570], ["M9", 98.027, 140.370], ["M9", 98.027, 142.170], ["M9", 98.027, 143.970], ["M9", 98.027, 145.770], ["M9", 98.027, 147.570], ["M9", 98.027, 183.170], ["M9", 98.027, 184.970], ["M9", 98.027, 186.770], ["M9", 98.027, 188.570], ["M9", 98.027, 190.370], ["M9", 98.027, 192.170], ["M9", 98.027, 193.970], ["M9", 98.027, 195.770], ["M9", 98.027, 197.570], ["M9", 104.804, 33.170], ["M9", 104.804, 34.770], ["M9", 104.804, 36.370], ["M9", 104.804, 37.970], ["M9", 104.804, 39.570], ["M9", 104.804, 41.170], ["M9", 104.804, 42.770], ["M9", 104.804, 44.370], ["M9", 104.804, 45.970], ["M9", 104.804, 47.570], ["M9", 104.804, 83.170], ["M9", 104.804, 84.770], ["M9", 104.804, 86.370], ["M9", 104.804, 87.970], ["M9", 104.804, 89.570], ["M9", 104.804, 91.170], ["M9", 104.804, 92.770], ["M9", 104.804, 94.370], ["M9", 104.804, 95.970], ["M9", 104.804, 97.570], ["M9", 104.804, 133.170], ["M9", 104.804, 134.970], ["M9", 104.804, 136.770], ["M9", 104.804, 138.570], ["M9", 104.804, 140.370], ["M9", 104.804, 142.170], ["M9", 104.804, 143.970], ["M9", 104.804, 145.770], ["M9", 104.804, 147.570], ["M9", 104.804, 183.170], ["M9", 104.804, 184.970], ["M9", 104.804, 186.770], ["M9", 104.804, 188.570], ["M9", 104.804, 190.370], ["M9", 104.804, 192.170], ["M9", 104.804, 193.970], ["M9", 104.804, 195.770], ["M9", 104.804, 197.570], ["M9", 153.559, 33.170], ["M9", 153.559, 34.770], ["M9", 153.559, 36.370], ["M9", 153.559, 37.970], ["M9", 153.559, 39.570], ["M9", 153.559, 41.170], ["M9", 153.559, 42.770], ["M9", 153.559, 44.370], ["M9", 153.559, 45.970], ["M9", 153.559, 47.570], ["M9", 153.559, 83.170], ["M9", 153.559, 84.770], ["M9", 153.559, 86.370], ["M9", 153.559, 87.970], ["M9", 153.559, 89.570], ["M9", 153.559, 91.170], ["M9", 153.559, 92.770], ["M9", 153.559, 94.370], ["M9", 153.559, 95.970], ["M9", 153.559, 97.570], ["M9", 153.559, 133.170], ["M9", 153.559, 134.970], ["M9", 153.559, 136.770], ["M9", 153.559, 138.570], ["M9", 153.559, 140.370], ["M9", 153.559, 142.170], ["M9", 153.559, 143.970], ["M9", 153.559, 145.770], ["M9", 153.559, 147.570], ["M9", 153.559, 183.170], ["M9", 153.559, 184.970], ["M9", 153.559, 186.770], ["M9", 153.559, 188.570], ["M9", 153.559, 190.370], ["M9", 153.559, 192.170], ["M9", 153.559, 193.970], ["M9", 153.559, 195.770], ["M9", 153.559, 197.570], ["M9", 199.236, 32.570], ["M9", 199.236, 32.981], ["M9", 199.236, 33.391], ["M9", 199.236, 33.802], ["M9", 199.236, 34.212], ["M9", 199.236, 34.623], ["M9", 199.236, 35.033], ["M9", 199.236, 35.444], ["M9", 199.236, 35.854], ["M9", 199.236, 36.265], ["M9", 199.236, 36.675], ["M9", 199.236, 37.086], ["M9", 199.236, 37.496], ["M9", 199.236, 37.907], ["M9", 199.236, 38.317], ["M9", 199.236, 38.728], ["M9", 199.236, 39.138], ["M9", 199.236, 39.549], ["M9", 199.236, 39.959], ["M9", 199.236, 40.370], ["M9", 199.236, 40.781], ["M9", 199.236, 41.191], ["M9", 199.236, 41.602], ["M9", 199.236, 42.012], ["M9", 199.236, 42.423], ["M9", 199.236, 42.833], ["M9", 199.236, 43.244], ["M9", 199.236, 43.654], ["M9", 199.236, 44.065], ["M9", 199.236, 44.475], ["M9", 199.236, 44.886], ["M9", 199.236, 45.296], ["M9", 199.236, 45.707], ["M9", 199.236, 46.117], ["M9", 199.236, 46.528], ["M9", 199.236, 46.938], ["M9", 199.236, 47.349], ["M9", 199.236, 47.759], ["M9", 199.236, 48.170], ["M9", 199.236, 82.570], ["M9", 199.236, 82.981], ["M9", 199.236, 83.391], ["M9", 199.236, 83.802], ["M9", 199.236, 84.212], ["M9", 199.236, 84.623], ["M9", 199.236, 85.033], ["M9", 199.236, 85.444], ["M9", 199.236, 85.854], ["M9", 199.236, 86.265], ["M9", 199.236, 86.675], ["M9", 199.236, 87.086], ["M9", 199.236, 87.496], ["M9", 199.236, 87.907], ["M9", 199.236, 88.317], ["M9", 199.236, 88.728], ["M9", 199.236, 89.138], ["M9", 199.236, 89.549], ["M9", 199.236, 89.959], ["M9", 199.236, 90.370], ["M9", 199.236, 90.781], ["M9", 199.236, 91.191], ["M9", 199.236, 91.602], ["M9", 199.236, 92.012], ["M9", 199.236, 92.423], ["M9", 199.236, 92.833], ["M9", 199.236, 93.244], ["M9", 199.236, 93.654], ["M9", 199.236, 94.065], ["M9", 199.236, 94.475], ["M9", 199.236, 94.886], ["M9", 199.236, 95.296], ["M9", 199.236, 95.707], ["M9", 199.236, 96.117], ["M9", 199.236, 96.528], ["M9", 199.236, 96.938], ["M9", 199.236, 97.349], ["M9", 199.236, 97.759], ["M9", 199.236, 98.170], ["M9", 199.236, 132.570], ["M9", 199.236, 132.970], ["M9", 199.236, 133.370], ["M9", 199.236, 133.770], ["M9", 199.236, 134.170], ["M9", 199.236, 134.570], ["M9", 199.236, 134.970], ["M9", 199.236, 135.370], ["M9", 199.236, 135.770], ["M9", 199.236, 136.170], ["M9", 199.236, 136.570], ["M9", 199.236, 136.970], ["M9", 199.236, 137.370], ["M9", 199.236, 137.770], ["M9", 199.236, 138.170], ["M9", 199.236, 138.570], ["M9", 199.236, 138.970], ["M9", 199.236, 139.370], ["M9", 199.236, 139.770], ["M9", 199.236, 140.170], ["M9", 199.236, 140.570], ["M9", 199.236, 140.970], ["M9", 199.236, 141.370], ["M9", 199.236, 141.770], ["M9", 199.236, 142.170], ["M9", 199.236, 142.570], ["M9", 199.236, 142.970], ["M9", 199.236, 143.370], ["M9", 199.236, 143.770], ["M9", 199.236, 144.170], ["M9", 199.236, 144.570], ["M9", 199.236, 144.970], ["M9", 199.236, 145.370], ["M9", 199.236, 145.770], ["M9", 199.236, 146.170], ["M9", 199.236, 146.570], ["M9", 199.236, 146.970], ["M9", 199.236, 147.370], ["M9", 199.236, 147.770], ["M9", 199.236, 148.170], ["M9", 199.236, 182.570], ["M9", 199.236, 183.008], ["M9", 199.236, 183.446], ["M9", 199.236, 183.884], ["M9", 199.236, 184.322], ["M9", 199.236, 184.760], ["M9", 199.236, 185.198], ["M9", 199.236, 185.636], ["M9", 199.236, 186.074], ["M9", 199.236, 186.512], ["M9", 199.236, 186.950], ["M9", 212.021, 33.170], ["M9", 212.021, 34.770], ["M9", 212.021, 36.370], ["M9", 212.021, 37.970], ["M9", 212.021, 39.570], ["M9", 212.021, 41.170], ["M9", 212.021, 42.770], ["M9", 212.021, 44.370], ["M9", 212.021, 45.970], ["M9", 212.021, 47.570], ["M9", 212.021, 83.170], ["M9", 212.021, 84.770], ["M9", 212.021, 86.370], ["M9", 212.021, 87.970], ["M9", 212.021, 89.570], ["M9", 212.021, 91.170], ["M9", 212.021, 92.770], ["M9", 212.021, 94.370], ["M9", 212.021, 95.970], ["M9", 212.021, 97.570], ["M9", 212.021, 133.170], ["M9", 212.021, 134.970], ["M9", 212.021, 136.770], ["M9", 212.021, 138.570], ["M9", 212.021, 140.370], ["M9", 212.021, 142.170], ["M9", 212.021, 143.970], ["M9", 212.021, 145.770], ["M9", 212.021, 147.570], ["M9", 212.021, 183.170], ["M9", 212.021, 184.970], ["M9", 212.021, 186.770], ["M9", 212.021, 188.570], ["M9", 212.021, 190.370], ["M9", 212.021, 192.170], ["M9", 212.021, 193.970], ["M9", 212.021, 195.770], ["M9", 212.021, 197.570], ["M9", 258.569, 33.170], ["M9", 258.569, 34.770], ["M9", 258.569, 36.370], ["M9", 258.569, 37.970], ["M9", 258.569, 39.570], ["M9", 258.569, 41.170], ["M9", 258.569, 42.770], ["M9", 258.569, 44.370], ["M9", 258.569, 45.970], ["M9", 258.569, 47.570], ["M9", 258.569, 83.170], ["M9", 258.569, 84.770], ["M9", 258.569, 86.370], ["M9", 258.569, 87.970], ["M9", 258.569, 89.570], ["M9", 258.569, 91.170], ["M9", 258.569, 92.770], ["M9", 258.569, 94.370], ["M9", 258.569, 95.970], ["M9", 258.569, 97.570], ["M9", 258.569, 133.170], ["M9", 258.569, 134.970], ["M9", 258.569, 136.770], ["M9", 258.569, 138.570], ["M9", 258.569, 140.370], ["M9", 258.569, 142.170], ["M9", 258.569, 143.970], ["M9", 258.569, 145.770], ["M9", 258.569, 147.570], ["M9", 258.569, 183.170], ["M9", 258.569, 184.970], ["M9", 258.569, 186.770], ["M9", 258.569, 188.570], ["M9", 258.569, 190.370], ["M9", 258.569, 192.170], ["M9", 258.569, 193.970], ["M9", 258.569, 195.770], ["M9", 258.569, 197.570], ["M9", 297.098, 33.170], ["M9", 297.098, 34.770], ["M9", 297.098, 36.370], ["M9", 297.098, 37.970], ["M9", 297.098, 39.570], ["M9", 297.098, 41.170], ["M9", 297.098, 42.770], ["M9", 297.098, 44.370], ["M9", 297.098, 45.970], ["M9", 297.098, 47.570], ["M9", 297.098, 83.170], ["M9", 297.098, 84.770], ["M9", 297.098, 86.370], ["M9", 297.098, 87.970], ["M9", 297.098, 89.570], ["M9", 297.098, 91.170], ["M9", 297.098, 92.770], ["M9", 297.098, 94.370], ["M9", 297.098, 95.970], ["M9", 297.098, 97.570], ["M9", 297.098, 133.170], ["M9", 297.098, 134.970], ["M9", 297.098, 136.770], ["M9", 297.098, 138.570], ["M9", 297.098, 140.370], ["M9", 297.098, 142.170], ["M9", 297.098, 143.970], ["M9", 297.098, 145.770], ["M9", 297.098, 147.570], ["M9", 297.098, 183.170], ["M9", 297.098, 184.970], ["M9", 297.098, 186.770], ["M9", 297.098, 188.570], ["M9", 297.098, 190.370], ["M9", 297.098, 192.170], ["M9", 297.098, 193.970], ["M9", 297.098, 195.770], ["M9", 297.098, 197.570]]
sources.VSS = [["M9", 21.348, 8.170], ["M9", 21.348, 9.970], ["M9", 21.348, 11.770], ["M9", 21.348, 13.570], ["M9", 21.348, 15.370], ["M9", 21.348, 17.170], ["M9", 21.348, 18.970], ["M9", 21.348, 20.770], ["M9", 21.348, 22.570], ["M9", 21.348, 58.170], ["M9", 21.348, 59.770], ["M9", 21.348, 61.370], ["M9", 21.348, 62.970], ["M9", 21.348, 64.570], ["M9", 21.348, 66.170], ["M9", 21.348, 67.770], ["M9", 21.348, 69.370], ["M9", 21.348, 70.970], ["M9", 21.348, 72.570], ["M9", 21.348, 108.170], ["M9", 21.348, 109.770], ["M9", 21.348, 111.370], ["M9", 21.348, 112.970], ["M9", 21.348, 114.570], ["M9", 21.348, 116.170], ["M9", 21.348, 117.770], ["M9", 21.348, 119.370], ["M9", 21.348, 120.970], ["M9", 21.348, 122.570], ["M9", 21.348, 158.170], ["M9", 21.348, 159.970], ["M9", 21.348, 161.770], ["M9", 21.348, 163.570], ["M9", 21.348, 165.370], ["M9", 21.348, 167.170], ["M9", 21.348, 168.970], ["M9", 21.348, 170.770], ["M9", 21.348, 172.570], ["M9", 28.125, 8.170], ["M9", 28.125, 9.970], ["M9", 28.125, 11.770], ["M9", 28.125, 13.570], ["M9", 28.125, 15.370], ["M9", 28.125, 17.170], ["M9", 28.125, 18.970], ["M9", 28.125, 20.770], ["M9", 28.125, 22.570], ["M9", 28.125, 58.170], ["M9", 28.125, 59.770], ["M9", 28.125, 61.370], ["M9", 28.125, 62.970], ["M9", 28.125, 64.570], ["M9", 28.125, 66.170], ["M9", 28.125, 67.770], ["M9", 28.125, 69.370], ["M9", 28.125, 70.970], ["M9", 28.125, 72.570], ["M9", 28.125, 108.170], ["M9", 28.125, 109.770], ["M9", 28.125, 111.370], ["M9", 28.125, 112.970], ["M9", 28.125, 114.570], ["M9", 28.125, 116.170], ["M9", 28.125, 117.770], ["M9", 28.125, 119.370], ["M9", 28.125, 120.970], ["M9", 28.125, 122.570], ["M9", 28.125, 158.170], ["M9", 28.125, 159.970], ["M9", 28.125, 161.770], ["M9", 28.125, 163.570], ["M9", 28.125, 165.370], ["M9", 28.125, 167.170], ["M9", 28.125, 168.970], ["M9", 28.125, 170.770], ["M9", 28.125, 172.570], ["M9", 34.902, 8.170], ["M9", 34.902, 9.970], ["M9", 34.902, 11.770], ["M9", 34.902, 13.570], ["M9", 34.902, 15.370], ["M9", 34.902, 17.170], ["M9", 34.902, 18.970], ["M9", 34.902, 20.770], ["M9", 34.902, 22.570], ["M9", 34.902, 58.170], ["M9", 34.902, 59.770], ["M9", 34.902, 61.370], ["M9", 34.902, 62.970], ["M9", 34.902, 64.570], ["M9", 34.902, 66.170], ["M9", 34.902, 67.770], ["M9", 34.902, 69.370], ["M9", 34.902, 70.970], ["M9", 34.902, 72.570], ["M9", 34.902, 108.170], ["M9", 34.902, 109.770], ["M9", 34.902, 111.370], ["M9", 34.902, 112.970], ["M9", 34.902, 114.570], ["M9", 34.902, 116.170], ["M9", 34.902, 117.770], ["M9", 34.902, 119.370], ["M9", 34.902, 120.970], ["M9", 34.902, 122.570], ["M9", 34.902, 158.170], ["M9", 34.902, 159.970], ["M9", 34.902, 161.770], ["M9", 34.902, 163.570], ["M9", 34.902, 165.370], ["M9", 34.902, 167.170], ["M9", 34.902, 168.970], ["M9", 34.902, 170.770], ["M9", 34.902, 172.570], ["M9", 74.691, 8.170], ["M9", 74.691, 9.970], ["M9", 74.691, 11.770], ["M9", 74.691, 13.570], ["M9", 74.691, 15.370], ["M9", 74.691, 17.170], ["M9", 74.691, 18.970], ["M9", 74.691, 20.770], ["M9", 74.691, 22.570], ["M9", 74.691, 58.170], ["M9", 74.691, 59.770], ["M9", 74.691, 61.370], ["M9", 74.691, 62.970], ["M9", 74.691, 64.570], ["M9", 74.691, 66.170], ["M9", 74.691, 67.770], ["M9", 74.691, 69.370], ["M9", 74.691, 70.970], ["M9", 74.691, 72.570], ["M9", 74.691, 108.170], ["M9", 74.691, 109.770], ["M9", 74.691, 111.370], ["M9", 74.691, 112.970], ["M9", 74.691, 114.570], ["M9", 74.691, 116.170], ["M9", 74.691, 117.770], ["M9", 74.691, 119.370], ["M9", 74.691, 120.970], ["M9", 74.691, 122.570], ["M9", 74.691, 158.170], ["M9", 74.691, 159.970], ["M9", 74.691, 161.770], ["M9", 74.691, 163.570], ["M9", 74.691, 165.370], ["M9", 74.691, 167.170], ["M9", 74.691, 168.970], ["M9", 74.691, 170.770], ["M9", 74.691, 172.570], ["M9", 81.468, 8.170], ["M9", 81.468, 9.970], ["M9", 81.468, 11.770], ["M9", 81.468, 13.570], ["M9", 81.468, 15.370], ["M9", 81.468, 17.170], ["M9", 81.468, 18.970], ["M9", 81.468, 20.770], ["M9", 81.468, 22.570], ["M9", 81.468, 58.170], ["M9", 81.468, 59.770], ["M9", 81.468, 61.370], ["M9", 81.468, 62.970], ["M9", 81.468, 64.570], ["M9", 81.468, 66.170], ["M9", 81.468, 67.770], ["M9", 81.468, 69.370], ["M9", 81.468, 70.970], ["M9", 81.468, 72.570], ["M9", 81.468, 108.170], ["M9", 81.468, 109.770], ["M9", 81.468, 111.370], ["M9", 81.468, 112.970], ["M9", 81.468, 114.570], ["M9", 81.468, 116.170], ["M9", 81.468, 117.770], ["M9", 81.468, 119.370], ["M9", 81.468, 120.970], ["M9", 81.468, 122.570], ["M9", 81.468, 158.170], ["M9", 81.468, 159.970], ["M9", 81.468, 161.770], ["M9", 81.468, 163.570], ["M9", 81.468, 165.370], ["M9", 81.468, 167.170], ["M9", 81.468, 168.970], ["M9", 81.468, 170.770], ["M9", 81.468, 172.570], ["M9", 133.207, 8.170], ["M9", 133.207, 9.970], ["M9", 133.207, 11.770], ["M9", 133.207, 13.570], ["M9", 133.207, 15.370], ["M9", 133.207, 17.170], ["M9", 133.207, 18.970], ["M9", 133.207, 20.770], ["M9", 133.207, 22.570], ["M9", 133.207, 58.170], ["M9", 133.207, 59.770], ["M9", 133.207, 61.370], ["M9", 133.207, 62.970], ["M9", 133.207, 64.570], ["M9", 133.207, 66.170], ["M9", 133.207, 67.770], ["M9", 133.207, 69.370], ["M9", 133.207, 70.970], ["M9", 133.207, 72.570], ["M9", 133.207, 108.170], ["M9", 133.207, 109.770], ["M9", 133.207, 111.370], ["M9", 133.207, 112.970], ["M9", 133.207, 114.570], ["M9", 133.207, 116.170], ["M9", 133.207, 117.770], ["M9", 133.207, 119.370], ["M9", 133.207, 120.970], ["M9", 133.207, 122.570], ["M9", 133.207, 158.170], ["M9", 133.207, 159.970], ["M9", 133.207, 161.770], ["M9", 133.207, 163.570], ["M9", 133.207, 165.370], ["M9", 133.207, 167.170], ["M9", 133.207, 168.970], ["M9", 133.207, 170.770], ["M9", 133.207, 172.570], ["M9", 181.908, 8.170], ["M9", 181.908, 9.970], ["M9", 181.908, 11.770], ["M9", 181.908, 13.570], ["M9", 181.908, 15.370], ["M9", 181.908, 17.170], ["M9", 181.908, 18.970], ["M9", 181.908, 20.770], ["M9", 181.908, 22.570], ["M9", 181.908, 58.170], ["M9", 181.908, 59.770], ["M9", 181.908, 61.370], ["M9", 181.908, 62.970], ["M9", 181.908, 64.570], ["M9", 181.908, 66.170], ["M9", 181.908, 67.770], ["M9", 181.908, 69.370], ["M9", 181.908, 70.970], ["M9", 181.908, 72.570], ["M9", 181.908, 108.170], ["M9", 181.908, 109.770], ["M9", 181.908, 111.370], ["M9", 181.908, 112.970], ["M9", 181.908, 114.570], ["M9", 181.908, 116.170], ["M9", 181.908, 117.770], ["M9", 181.908, 119.370], ["M9", 181.908, 120.970], ["M9", 181.908, 122.570], ["M9", 181.908, 158.170], ["M9", 181.908, 159.970], ["M9", 181.908, 161.770], ["M9", 181.908, 163.570], ["M9", 181.908, 165.370], ["M9", 181.908, 167.170], ["M9", 181.908, 168.970], ["M9", 181.908, 170.770], ["M9", 181.908, 172.570], ["M9", 221.598, 8.170], ["M9", 221.598, 9.970], ["M9", 221.598, 11.770], ["M9", 221.598, 13.570], ["M9", 221.598, 15.370], ["M9", 221.598, 17.170], ["M9", 221.598, 18.970], ["M9", 221.598, 20.770], ["M9", 221.598, 22.570], ["M9", 221.598, 58.170], ["M9", 221.598, 59.770], ["M9", 221.598, 61.370], ["M9", 221.598, 62.970], ["M9", 221.598, 64.570], ["M9", 221.598, 66.170], ["M9", 221.598, 67.770], ["M9", 221.598, 69.370], ["M9", 221.598, 70.970], ["M9", 221.598, 72.570], ["M9", 221.598, 108.170], ["M9", 221.598, 109.770], ["M9", 221.598, 111.370], ["M9", 221.598, 112.970], ["M9", 221.598, 114.570], ["M9", 221.598, 116.170], ["M9", 221.598, 117.770], ["M9", 221.598, 119.370], ["M9", 221.598, 120.970], ["M9", 221.598, 122.570], ["M9", 221.598, 158.170], ["M9", 221.598, 159.970], ["M9", 221.598, 161.770], ["M9", 221.598, 163.570], ["M9", 221.598, 165.370], ["M9", 221.598, 167.170], ["M9", 221.598, 168.970], ["M9", 221.598, 170.770], ["M9", 221.598, 172.570], ["M9", 228.456, 8.170], ["M9", 228.456, 9.970], ["M9", 228.456, 11.770], ["M9", 228.456, 13.570], ["M9", 228.456, 15.370], ["M9", 228.456, 17.170], ["M9", 228.456, 18.970], ["M9", 228.456, 20.770], ["M9", 228.456, 22.570], ["M9", 228.456, 58.170], ["M9", 228.456, 59.770], ["M9", 228.456, 61.370], ["M9", 228.456, 62.970], ["M9", 228.456, 64.570], ["M9", 228.456, 66.170], ["M9", 228.456, 67.770], ["M9", 228.456, 69.370], ["M9", 228.456, 70.970], ["M9", 228.456, 72.570], ["M9", 228.456, 108.170], ["M9", 228.456, 109.770], ["M9", 228.456, 111.370], ["M9", 228.456, 112.970], ["M9", 228.456, 114.570], ["M9", 228.456, 116.170], ["M9", 228.456, 117.770], ["M9", 228.456, 119.370], ["M9", 228.456, 120.970], ["M9", 228.456, 122.570], ["M9", 228.456, 158.170], ["M9", 228.456, 159.970], ["M9", 228.456, 161.770], ["M9", 228.456, 163.570], ["M9", 228.456, 165.370], ["M9", 228.456, 167.170], ["M9", 228.456, 168.970], ["M9", 228.456, 170.770], ["M9", 228.456, 172.570], ["M9", 235.233, 8.170], ["M9", 235.233, 9.970], ["M9", 235.233, 11.770], ["M9", 235.233, 13.570], ["M9", 235.233, 15.370], ["M9", 235.233, 17.170], ["M9", 235.233, 18.970], ["M9", 235.233, 20.770], ["M9", 235.233, 22.570], ["M9", 235.233, 58.170], ["M9", 235.233, 59.770], ["M9", 235.233, 61.370], ["M9", 235.233, 62.970], ["M9", 235.233, 64.570], ["M9", 235.233, 66.170], ["M9", 235.233, 67.770], ["M9", 235.233, 69.370], ["M9", 235.233, 70.970], ["M9", 235.233, 72.570], ["M9", 235.233, 108.170], ["M9", 235.233, 109.770], ["M9", 235.233, 111.370], ["M9", 235.233, 112.970], ["M9", 235.233, 114.570], ["M9", 235.233, 116.170], ["M9", 235.233, 117.770], ["M9", 235.233, 119.370], ["M9", 235.233, 120.970], ["M9", 235.233, 122.570], ["M9", 235.233, 158.170], ["M9", 235.233, 159.970], ["M9", 235.233, 161.770], ["M9", 235.233, 163.570], ["M9", 235.233, 165.370], ["M9", 235.233, 167.170], ["M9", 235.233, 168.970], ["M9", 235.233, 170.770], ["M9", 235.233, 172.570], ["M9", 275.004, 8.170], ["M9", 275.004, 9.970], ["M9", 275.004, 11.770], ["M9", 275.004, 13.570], ["M9", 275.004, 15.370], ["M9", 275.004, 17.170], ["M9", 275.004, 18.970], ["M9", 275.004, 20.770], ["M9", 275.004, 22.570], ["M9", 275.004, 58.170], ["M9", 275.004, 59.770], ["M9", 275.004, 61.370], ["M9", 275.004, 62.970], ["M9", 275.004, 64.570], ["M9", 275.004, 66.170], ["M9", 275.004, 67.770], ["M9", 275.004, 69.370], ["M9", 275.004, 70.970], ["M9", 275.004, 72.570], ["M9", 275.004, 108.170], ["M9", 275.004, 109.770], ["M9", 275.004, 111.370], ["M9", 275.004, 112.970], ["M9", 275.004, 114.570], ["M9", 275.004, 116.170], ["M9", 275.004, 117.770], ["M9", 275.004, 119.370], ["M9", 275.004, 120.970], ["M9", 275.004, 122.570], ["M9", 275.004, 158.170], ["M9", 275.004, 159.970], ["M9", 275.004, 161.770], ["M9", 275.004, 163.570], ["M9", 275.004, 165.370], ["M9", 275.004, 167.170], ["M9", 275.004, 168.970], ["M9", 275.004, 170.770], ["M9", 275.004, 172.570], ["M9", 281.781, 8.170], ["M9", 281.781, 9.970], ["M9", 281.781, 11.770], ["M9", 281.781, 13.570], ["M9", 281.781, 15.370], ["M9", 281.781, 17.170], ["M9", 281.781, 18.970], ["M9", 281.781, 20.770], ["M9", 281.781, 22.570], ["M9", 281.781, 58.170], ["M9", 281.781, 59.770], ["M9", 281.781, 61.370], ["M9", 281.781, 62.970], ["M9", 281.781, 64.570], ["M9", 281.781, 66.170], ["M9", 281.781, 67.770], ["M9", 281.781, 69.370], ["M9", 281.781, 70.970], ["M9", 281.781, 72.570], ["M9", 281.781, 108.170], ["M9", 281.781, 109.770], ["M9", 281.781, 111.370], ["M9", 281.781, 112.970], ["M9", 281.781, 114.570], ["M9", 281.781, 116.170], ["M9", 281.781, 117.770], ["M9", 281.781, 119.370], ["M9", 281.781, 120.970], ["M9", 281.781, 122.570], ["M9", 281.781, 158.170], ["M9", 281.781, 159.970], ["M9", 281.781, 161.770], ["M9", 281.781, 163.570], ["M9", 281.781, 165.370], ["M9", 281.781, 167.170], ["M9", 281.781, 168.970], ["M9", 281.781, 170.770], ["M9", 281.781, 172.570]]
