# Feed points with both bump grids 37.5 um east and 0 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 25.325, 33.170], ["M9", 25.325, 34.770], ["M9", 25.325, 36.370], ["M9", 25.325, 37.970], ["M9", 25.325, 39.570], ["M9", 25.325, 41.170], ["M9", 25.325, 42.770], ["M9", 25.325, 44.370], ["M9", 25.325, 45.970], ["M9", 25.325, 47.570], ["M9", 25.325, 83.170], ["M9", 25.325, 84.770], ["M9", 25.325, 86.370], ["M9", 25.325, 87.970], ["M9", 25.325, 89.570], ["M9", 25.325, 91.170], ["M9", 25.325, 92.770], ["M9", 25.325, 94.370], ["M9", 25.325, 95.970], ["M9", 25.325, 97.570], ["M9", 25.325, 133.170], ["M9", 25.325, 134.970], ["M9", 25.325, 136.770], ["M9", 25.325, 138.570], ["M9", 25.325, 140.370], ["M9", 25.325, 142.170], ["M9", 25.325, 143.970], ["M9", 25.325, 145.770], ["M9", 25.325, 147.570], ["M9", 25.325, 183.170], ["M9", 25.325, 184.970], ["M9", 25.325, 186.770], ["M9", 25.325, 188.570], ["M9", 25.325, 190.370], ["M9", 25.325, 192.170], ["M9", 25.325, 193.970], ["M9", 25.325, 195.770], ["M9", 25.325, 197.570], ["M9", 32.102, 33.170], ["M9", 32.102, 34.770], ["M9", 32.102, 36.370], ["M9", 32.102, 37.970], ["M9", 32.102, 39.570], ["M9", 32.102, 41.170], ["M9", 32.102, 42.770], ["M9", 32.102, 44.370], ["M9", 32.102, 45.970], ["M9", 32.102, 47.570], ["M9", 32.102, 83.170], ["M9", 32.102, 84.770], ["M9", 32.102, 86.370], ["M9", 32.102, 87.970], ["M9", 32.102, 89.570], ["M9", 32.102, 91.170], ["M9", 32.102, 92.770], ["M9", 32.102, 94.370], ["M9", 32.102, 95.970], ["M9", 32.102, 97.570], ["M9", 32.102, 133.170], ["M9", 32.102, 134.970], ["M9", 32.102, 136.770], ["M9", 32.102, 138.570], ["M9", 32.102, 140.370], ["M9", 32.102, 142.170], ["M9", 32.102, 143.970], ["M9", 32.102, 145.770], ["M9", 32.102, 147.570], ["M9", 32.102, 183.170], ["M9", 32.102, 184.970], ["M9", 32.102, 186.770], ["M9", 32.102, 188.570], ["M9", 32.102, 190.370], ["M9", 32.102, 192.170], ["M9", 32.102, 193.970], ["M9", 32.102, 195.770], ["M9", 32.102, 197.570], ["M9", 71.891, 33.170], ["M9", 71.891, 34.770], ["M9", 71.891, 36.370], ["M9", 71.891, 37.970], ["M9", 71.891, 39.570], ["M9", 71.891, 41.170], ["M9", 71.891, 42.770], ["M9", 71.891, 44.370], ["M9", 71.891, 45.970], ["M9", 71.891, 47.570], ["M9", 71.891, 83.170], ["M9", 71.891, 84.770], ["M9", 71.891, 86.370], ["M9", 71.891, 87.970], ["M9", 71.891, 89.570], ["M9", 71.891, 91.170], ["M9", 71.891, 92.770], ["M9", 71.891, 94.370], ["M9", 71.891, 95.970], ["M9", 71.891, 97.570], ["M9", 71.891, 133.170], ["M9", 71.891, 134.970], ["M9", 71.891, 136.770], ["M9", 71.891, 138.570], ["M9", 71.891, 140.370], ["M9", 71.891, 142.170], ["M9", 71.891, 143.970], ["M9", 71.891, 145.770], ["M9", 71.891, 147.570], ["M9", 71.891, 183.170], ["M9", 71.891, 184.970], ["M9", 71.891, 186.770], ["M9", 71.891, 188.570], ["M9", 71.891, 190.370], ["M9", 71.891, 192.170], ["M9", 71.891, 193.970], ["M9", 71.891, 195.770], ["M9", 71.891, 197.570], ["M9", 78.668, 33.170], ["M9", 78.668, 34.770], ["M9", 78.668, 36.370], ["M9", 78.668, 37.970], ["M9", 78.668, 39.570], ["M9", 78.668, 41.170], ["M9", 78.668, 42.770], ["M9", 78.668, 44.370], ["M9", 78.668, 45.970], ["M9", 78.668, 47.570], ["M9", 78.668, 83.170], ["M9", 78.668, 84.770], ["M9", 78.668, 86.370], ["M9", 78.668, 87.970], ["M9", 78.668, 89.570], ["M9", 78.668, 91.170], ["M9", 78.668, 92.770], ["M9", 78.668, 94.370], ["M9", 78.668, 95.970], ["M9", 78.668, 97.570], ["M9", 78.668, 133.170], ["M9", 78.668, 134.970], ["M9", 78.668, 136.770], ["M9", 78.668, 138.570], ["M9", 78.668, 140.370], ["M9", 78.668, 142.170], ["M9", 78.668, 143.970], ["M9", 78.668, 145.770], ["M9", 78.668, 147.570], ["M9", 78.668, 183.170], ["M9", 78.668, 184.970], ["M9", 78.668, 186.770], ["M9", 78.668, 188.570], ["M9", 78.668, 190.370], ["M9", 78.668, 192.170], ["M9", 78.668, 193.970], ["M9", 78.668, 195.770], ["M9", 78.668, 197.570], ["M9", 85.236, 32.570], ["M9", 85.236, 32.981], ["M9", 85.236, 33.391], ["M9", 85.236, 33.802], ["M9", 85.236, 34.212], ["M9", 85.236, 34.623], ["M9", 85.236, 35.033], ["M9", 85.236, 35.444], ["M9", 85.236, 35.854], ["M9", 85.236, 36.265], ["M9", 85.236, 36.675], ["M9", 85.236, 37.086], ["M9", 85.236, 37.496], ["M9", 85.236, 37.907], ["M9", 85.236, 38.317], ["M9", 85.236, 38.728], ["M9", 85.236, 39.138], ["M9", 85.236, 39.549], ["M9", 85.236, 39.959], ["M9", 85.236, 40.370], ["M9", 85.236, 40.781], ["M9", 85.236, 41.191], ["M9", 85.236, 41.602], ["M9", 85.236, 42.012], ["M9", 85.236, 42.423], ["M9", 85.236, 42.833], ["M9", 85.236, 43.244], ["M9", 85.236, 43.654], ["M9", 85.236, 44.065], ["M9", 85.236, 44.475], ["M9", 85.236, 44.886], ["M9", 85.236, 45.296], ["M9", 85.236, 45.707], ["M9", 85.236, 46.117], ["M9", 85.236, 46.528], ["M9", 85.236, 46.938], ["M9", 85.236, 47.349], ["M9", 85.236, 47.759], ["M9", 85.236, 48.170], ["M9", 85.236, 82.570], ["M9", 85.236, 82.981], ["M9", 85.236, 83.391], ["M9", 85.236, 83.802], ["M9", 85.236, 84.212], ["M9", 85.236, 84.623], ["M9", 85.236, 85.033], ["M9", 85.236, 85.444], ["M9", 85.236, 85.854], ["M9", 85.236, 86.265], ["M9", 85.236, 86.675], ["M9", 85.236, 87.086], ["M9", 85.236, 87.496], ["M9", 85.236, 87.907], ["M9", 85.236, 88.317], ["M9", 85.236, 88.728], ["M9", 85.236, 89.138], ["M9", 85.236, 89.549], ["M9", 85.236, 89.959], ["M9", 85.236, 90.370], ["M9", 85.236, 90.781], ["M9", 85.236, 91.191], ["M9", 85.236, 91.602], ["M9", 85.236, 92.012], ["M9", 85.236, 92.423], ["M9", 85.236, 92.833], ["M9", 85.236, 93.244], ["M9", 85.236, 93.654], ["M9", 85.236, 94.065], ["M9", 85.236, 94.475], ["M9", 85.236, 94.886], ["M9", 85.236, 95.296], ["M9", 85.236, 95.707], ["M9", 85.236, 96.117], ["M9", 85.236, 96.528], ["M9", 85.236, 96.938], ["M9", 85.236, 97.349], ["M9", 85.236, 97.759], ["M9", 85.236, 98.170], ["M9", 85.236, 132.570], ["M9", 85.236, 132.970], ["M9", 85.236, 133.370], ["M9", 85.236, 133.770], ["M9", 85.236, 134.170], ["M9", 85.236, 134.570], ["M9", 85.236, 134.970], ["M9", 85.236, 135.370], ["M9", 85.236, 135.770], ["M9", 85.236, 136.170], ["M9", 85.236, 136.570], ["M9", 85.236, 136.970], ["M9", 85.236, 137.370], ["M9", 85.236, 137.770], ["M9", 85.236, 138.170], ["M9", 85.236, 138.570], ["M9", 85.236, 138.970], ["M9", 85.236, 139.370], ["M9", 85.236, 139.770], ["M9", 85.236, 140.170], ["M9", 85.236, 140.570], ["M9", 85.236, 140.970], ["M9", 85.236, 141.370], ["M9", 85.236, 141.770], ["M9", 85.236, 142.170], ["M9", 85.236, 142.570], ["M9", 85.236, 142.970], ["M9", 85.236, 143.370], ["M9", 85.236, 143.770], ["M9", 85.236, 144.170], ["M9", 85.236, 144.570], ["M9", 85.236, 144.970], ["M9", 85.236, 145.370], ["M9", 85.236, 145.770], ["M9", 85.236, 146.170], ["M9", 85.236, 146.570], ["M9", 85.236, 146.970], ["M9", 85.236, 147.370], ["M9", 85.236, 147.770], ["M9", 85.236, 148.170], ["M9", 85.236, 182.570], ["M9", 85.236, 183.008], ["M9", 85.236, 183.446], ["M9", 85.236, 183.884], ["M9", 85.236, 184.322], ["M9", 85.236, 184.760], ["M9", 85.236, 185.198], ["M9", 85.236, 185.636], ["M9", 85.236, 186.074], ["M9", 85.236, 186.512], ["M9", 85.236, 186.950], ["M9", 130.407, 33.170], ["M9", 130.407, 34.770], ["M9", 130.407, 36.370], ["M9", 130.407, 37.970], ["M9", 130.407, 39.570], ["M9", 130.407, 41.170], ["M9", 130.407, 42.770], ["M9", 130.407, 44.370], ["M9", 130.407, 45.970], ["M9", 130.407, 47.570], ["M9", 130.407, 83.170], ["M9", 130.407, 84.770], ["M9", 130.407, 86.370], ["M9", 130.407, 87.970], ["M9", 130.407, 89.570], ["M9", 130.407, 91.170], ["M9", 130.407, 92.770], ["M9", 130.407, 94.370], ["M9", 130.407, 95.970], ["M9", 130.407, 97.570], ["M9", 130.407, 133.170], ["M9", 130.407, 134.970], ["M9", 130.407, 136.770], ["M9", 130.407, 138.570], ["M9", 130.407, 140.370], ["M9", 130.407, 142.170], ["M9", 130.407, 143.970], ["M9", 130.407, 145.770], ["M9", 130.407, 147.570], ["M9", 130.407, 183.170], ["M9", 130.407, 184.970], ["M9", 130.407, 186.770], ["M9", 130.407, 188.570], ["M9", 130.407, 190.370], ["M9", 130.407, 192.170], ["M9", 130.407, 193.970], ["M9", 130.407, 195.770], ["M9", 130.407, 197.570], ["M9", 179.108, 33.170], ["M9", 179.108, 34.770], ["M9", 179.108, 36.370], ["M9", 179.108, 37.970], ["M9", 179.108, 39.570], ["M9", 179.108, 41.170], ["M9", 179.108, 42.770], ["M9", 179.108, 44.370], ["M9", 179.108, 45.970], ["M9", 179.108, 47.570], ["M9", 179.108, 83.170], ["M9", 179.108, 84.770], ["M9", 179.108, 86.370], ["M9", 179.108, 87.970], ["M9", 179.108, 89.570], ["M9", 179.108, 91.170], ["M9", 179.108, 92.770], ["M9", 179.108, 94.370], ["M9", 179.108, 95.970], ["M9", 179.108, 97.570], ["M9", 179.108, 133.170], ["M9", 179.108, 134.970], ["M9", 179.108, 136.770], ["M9", 179.108, 138.570], ["M9", 179.108, 140.370], ["M9", 179.108, 142.170], ["M9", 179.108, 143.970], ["M9", 179.108, 145.770], ["M9", 179.108, 147.570], ["M9", 179.108, 183.170], ["M9", 179.108, 184.970], ["M9", 179.108, 186.770], ["M9", 179.108, 188.570], ["M9", 179.108, 190.370], ["M9", 179.108, 192.170], ["M9", 179.108, 193.970], ["M9", 179.108, 195.770], ["M9", 179.108, 197.570], ["M9", 185.885, 33.170], ["M9", 185.885, 34.770], ["M9", 185.885, 36.370], ["M9", 185.885, 37.970], ["M9", 185.885, 39.570], ["M9", 185.885, 41.170], ["M9", 185.885, 42.770], ["M9", 185.885, 44.370], ["M9", 185.885, 45.970], ["M9", 185.885, 47.570], ["M9", 185.885, 83.170], ["M9", 185.885, 84.770], ["M9", 185.885, 86.370], ["M9", 185.885, 87.970], ["M9", 185.885, 89.570], ["M9", 185.885, 91.170], ["M9", 185.885, 92.770], ["M9", 185.885, 94.370], ["M9", 185.885, 95.970], ["M9", 185.885, 97.570], ["M9", 185.885, 133.170], ["M9", 185.885, 134.970], ["M9", 185.885, 136.770], ["M9", 185.885, 138.570], ["M9", 185.885, 140.370], ["M9", 185.885, 142.170], ["M9", 185.885, 143.970], ["M9", 185.885, 145.770], ["M9", 185.885, 147.570], ["M9", 185.885, 183.170], ["M9", 185.885, 184.970], ["M9", 185.885, 186.770], ["M9", 185.885, 188.570], ["M9", 185.885, 190.370], ["M9", 185.885, 192.170], ["M9", 185.885, 193.970], ["M9", 185.885, 195.770], ["M9", 185.885, 197.570], ["M9", 225.656, 33.170], ["M9", 225.656, 34.770], ["M9", 225.656, 36.370], ["M9", 225.656, 37.970], ["M9", 225.656, 39.570], ["M9", 225.656, 41.170], ["M9", 225.656, 42.770], ["M9", 225.656, 44.370], ["M9", 225.656, 45.970], ["M9", 225.656, 47.570], ["M9", 225.656, 83.170], ["M9", 225.656, 84.770], ["M9", 225.656, 86.370], ["M9", 225.656, 87.970], ["M9", 225.656, 89.570], ["M9", 225.656, 91.170], ["M9", 225.656, 92.770], ["M9", 225.656, 94.370], ["M9", 225.656, 95.970], ["M9", 225.656, 97.570], ["M9", 225.656, 133.170], ["M9", 225.656, 134.970], ["M9", 225.656, 136.770], ["M9", 225.656, 138.570], ["M9", 225.656, 140.370], ["M9", 225.656, 142.170], ["M9", 225.656, 143.970], ["M9", 225.656, 145.770], ["M9", 225.656, 147.570], ["M9", 225.656, 183.170], ["M9", 225.656, 184.970], ["M9", 225.656, 186.770], ["M9", 225.656, 188.570], ["M9", 225.656, 190.370], ["M9", 225.656, 192.170], ["M9", 225.656, 193.970], ["M9", 225.656, 195.770], ["M9", 225.656, 197.570], ["M9", 232.433, 33.170], ["M9", 232.433, 34.770], ["M9", 232.433, 36.370], ["M9", 232.433, 37.970], ["M9", 232.433, 39.570], ["M9", 232.433, 41.170], ["M9", 232.433, 42.770], ["M9", 232.433, 44.370], ["M9", 232.433, 45.970], ["M9", 232.433, 47.570], ["M9", 232.433, 83.170], ["M9", 232.433, 84.770], ["M9", 232.433, 86.370], ["M9", 232.433, 87.970], ["M9", 232.433, 89.570], ["M9", 232.433, 91.170], ["M9", 232.433, 92.770], ["M9", 232.433, 94.370], ["M9", 232.433, 95.970], ["M9", 232.433, 97.570], ["M9", 232.433, 133.170], ["M9", 232.433, 134.970], ["M9", 232.433, 136.770], ["M9", 232.433, 138.570], ["M9", 232.433, 140.370], ["M9", 232.433, 142.170], ["M9", 232.433, 143.970], ["M9", 232.433, 145.770], ["M9", 232.433, 147.570], ["M9", 232.433, 183.170], ["M9", 232.433, 184.970], ["M9", 232.433, 186.770], ["M9", 232.433, 188.570], ["M9", 232.433, 190.370], ["M9", 232.433, 192.170], ["M9", 232.433, 193.970], ["M9", 232.433, 195.770], ["M9", 232.433, 197.570], ["M9", 272.204, 33.170], ["M9", 272.204, 34.770], ["M9", 272.204, 36.370], ["M9", 272.204, 37.970], ["M9", 272.204, 39.570], ["M9", 272.204, 41.170], ["M9", 272.204, 42.770], ["M9", 272.204, 44.370], ["M9", 272.204, 45.970], ["M9", 272.204, 47.570], ["M9", 272.204, 83.170], ["M9", 272.204, 84.770], ["M9", 272.204, 86.370], ["M9", 272.204, 87.970], ["M9", 272.204, 89.570], ["M9", 272.204, 91.170], ["M9", 272.204, 92.770], ["M9", 272.204, 94.370], ["M9", 272.204, 95.970], ["M9", 272.204, 97.570], ["M9", 272.204, 133.170], ["M9", 272.204, 134.970], ["M9", 272.204, 136.770], ["M9", 272.204, 138.570], ["M9", 272.204, 140.370], ["M9", 272.204, 142.170], ["M9", 272.204, 143.970], ["M9", 272.204, 145.770], ["M9", 272.204, 147.570], ["M9", 272.204, 183.170], ["M9", 272.204, 184.970], ["M9", 272.204, 186.770], ["M9", 272.204, 188.570], ["M9", 272.204, 190.370], ["M9", 272.204, 192.170], ["M9", 272.204, 193.970], ["M9", 272.204, 195.770], ["M9", 272.204, 197.570], ["M9", 278.981, 33.170], ["M9", 278.981, 34.770], ["M9", 278.981, 36.370], ["M9", 278.981, 37.970], ["M9", 278.981, 39.570], ["M9", 278.981, 41.170], ["M9", 278.981, 42.770], ["M9", 278.981, 44.370], ["M9", 278.981, 45.970], ["M9", 278.981, 47.570], ["M9", 278.981, 83.170], ["M9", 278.981, 84.770], ["M9", 278.981, 86.370], ["M9", 278.981, 87.970], ["M9", 278.981, 89.570], ["M9", 278.981, 91.170], ["M9", 278.981, 92.770], ["M9", 278.981, 94.370], ["M9", 278.981, 95.970], ["M9", 278.981, 97.570], ["M9", 278.981, 133.170], ["M9", 278.981, 134.970], ["M9", 278.981, 136.770], ["M9", 278.981, 138.570], ["M9", 278.981, 140.370], ["M9", 278.981, 142.170], ["M9", 278.981, 143.970], ["M9", 278.981, 145.770], ["M9", 278.981, 147.570], ["M9", 278.981, 183.170], ["M9", 278.981, 184.970], ["M9", 278.981, 186.770], ["M9", 278.981, 188.570], ["M9", 278.981, 190.370], ["M9", 278.981, 192.170], ["M9", 278.981, 193.970], ["M9", 278.981, 195.770], ["M9", 278.981, 197.570], ["M9", 285.758, 33.170], ["M9", 285.758, 34.770], ["M9", 285.758, 36.370], ["M9", 285.758, 37.970], ["M9", 285.758, 39.570], ["M9", 285.758, 41.170], ["M9", 285.758, 42.770], ["M9", 285.758, 44.370], ["M9", 285.758, 45.970], ["M9", 285.758, 47.570], ["M9", 285.758, 83.170], ["M9", 285.758, 84.770], ["M9", 285.758, 86.370], ["M9", 285.758, 87.970], ["M9", 285.758, 89.570], ["M9", 285.758, 91.170], ["M9", 285.758, 92.770], ["M9", 285.758, 94.370], ["M9", 285.758, 95.970], ["M9", 285.758, 97.570], ["M9", 285.758, 133.170], ["M9", 285.758, 134.970], ["M9", 285.758, 136.770], ["M9", 285.758, 138.570], ["M9", 285.758, 140.370], ["M9", 285.758, 142.170], ["M9", 285.758, 143.970], ["M9", 285.758, 145.770], ["M9", 285.758, 147.570], ["M9", 285.758, 183.170], ["M9", 285.758, 184.970], ["M9", 285.758, 186.770], ["M9", 285.758, 188.570], ["M9", 285.758, 190.370], ["M9", 285.758, 192.170], ["M9", 285.758, 193.970], ["M9", 285.758, 195.770], ["M9", 285.758, 197.570]]
sources.VSS = [["M9", 10.760, 8.170], ["M9", 10.760, 9.970], ["M9", 10.760, 11.770], ["M9", 10.760, 13.570], ["M9", 10.760, 15.370], ["M9", 10.760, 17.170], ["M9", 10.760, 18.970], ["M9", 10.760, 20.770], ["M9", 10.760, 22.570], ["M9", 10.760, 58.170], ["M9", 10.760, 59.770], ["M9", 10.760, 61.370], ["M9", 10.760, 62.970], ["M9", 10.760, 64.570], ["M9", 10.760, 66.170], ["M9", 10.760, 67.770], ["M9", 10.760, 69.370], ["M9", 10.760, 70.970], ["M9", 10.760, 72.570], ["M9", 10.760, 108.170], ["M9", 10.760, 109.770], ["M9", 10.760, 111.370], ["M9", 10.760, 112.970], ["M9", 10.760, 114.570], ["M9", 10.760, 116.170], ["M9", 10.760, 117.770], ["M9", 10.760, 119.370], ["M9", 10.760, 120.970], ["M9", 10.760, 122.570], ["M9", 10.760, 158.170], ["M9", 10.760, 159.970], ["M9", 10.760, 161.770], ["M9", 10.760, 163.570], ["M9", 10.760, 165.370], ["M9", 10.760, 167.170], ["M9", 10.760, 168.970], ["M9", 10.760, 170.770], ["M9", 10.760, 172.570], ["M9", 47.502, 8.170], ["M9", 47.502, 9.970], ["M9", 47.502, 11.770], ["M9", 47.502, 13.570], ["M9", 47.502, 15.370], ["M9", 47.502, 17.170], ["M9", 47.502, 18.970], ["M9", 47.502, 20.770], ["M9", 47.502, 22.570], ["M9", 47.502, 58.170], ["M9", 47.502, 59.770], ["M9", 47.502, 61.370], ["M9", 47.502, 62.970], ["M9", 47.502, 64.570], ["M9", 47.502, 66.170], ["M9", 47.502, 67.770], ["M9", 47.502, 69.370], ["M9", 47.502, 70.970], ["M9", 47.502, 72.570], ["M9", 47.502, 108.170], ["M9", 47.502, 109.770], ["M9", 47.502, 111.370], ["M9", 47.502, 112.970], ["M9", 47.502, 114.570], ["M9", 47.502, 116.170], ["M9", 47.502, 117.770], ["M9", 47.502, 119.370], ["M9", 47.502, 120.970], ["M9", 47.502, 122.570], ["M9", 47.502, 158.170], ["M9", 47.502, 159.970], ["M9", 47.502, 161.770], ["M9", 47.502, 163.570], ["M9", 47.502, 165.370], ["M9", 47.502, 167.170], ["M9", 47.502, 168.970], ["M9", 47.502, 170.770], ["M9", 47.502, 172.570], ["M9", 54.279, 8.170], ["M9", 54.279, 9.970], ["M9", 54.279, 11.770], ["M9", 54.279, 13.570], ["M9", 54.279, 15.370], ["M9", 54.279, 17.170], ["M9", 54.279, 18.970], ["M9", 54.279, 20.770], ["M9", 54.279, 22.570], ["M9", 54.279, 58.170], ["M9", 54.279, 59.770], ["M9", 54.279, 61.370], ["M9", 54.279, 62.970], ["M9", 54.279, 64.570], ["M9", 54.279, 66.170], ["M9", 54.279, 67.770], ["M9", 54.279, 69.370], ["M9", 54.279, 70.970], ["M9", 54.279, 72.570], ["M9", 54.279, 108.170], ["M9", 54.279, 109.770], ["M9", 54.279, 111.370], ["M9", 54.279, 112.970], ["M9", 54.279, 114.570], ["M9", 54.279, 116.170], ["M9", 54.279, 117.770], ["M9", 54.279, 119.370], ["M9", 54.279, 120.970], ["M9", 54.279, 122.570], ["M9", 54.279, 158.170], ["M9", 54.279, 159.970], ["M9", 54.279, 161.770], ["M9", 54.279, 163.570], ["M9", 54.279, 165.370], ["M9", 54.279, 167.170], ["M9", 54.279, 168.970], ["M9", 54.279, 170.770], ["M9", 54.279, 172.570], ["M9", 61.056, 8.170], ["M9", 61.056, 9.970], ["M9", 61.056, 11.770], ["M9", 61.056, 13.570], ["M9", 61.056, 15.370], ["M9", 61.056, 17.170], ["M9", 61.056, 18.970], ["M9", 61.056, 20.770], ["M9", 61.056, 22.570], ["M9", 61.056, 58.170], ["M9", 61.056, 59.770], ["M9", 61.056, 61.370], ["M9", 61.056, 62.970], ["M9", 61.056, 64.570], ["M9", 61.056, 66.170], ["M9", 61.056, 67.770], ["M9", 61.056, 69.370], ["M9", 61.056, 70.970], ["M9", 61.056, 72.570], ["M9", 61.056, 108.170], ["M9", 61.056, 109.770], ["M9", 61.056, 111.370], ["M9", 61.056, 112.970], ["M9", 61.056, 114.570], ["M9", 61.056, 116.170], ["M9", 61.056, 117.770], ["M9", 61.056, 119.370], ["M9", 61.056, 120.970], ["M9", 61.056, 122.570], ["M9", 61.056, 158.170], ["M9", 61.056, 159.970], ["M9", 61.056, 161.770], ["M9", 61.056, 163.570], ["M9", 61.056, 165.370], ["M9", 61.056, 167.170], ["M9", 61.056, 168.970], ["M9", 61.056, 170.770], ["M9", 61.056, 172.570], ["M9", 100.827, 8.170], ["M9", 100.827, 9.970], ["M9", 100.827, 11.770], ["M9", 100.827, 13.570], ["M9", 100.827, 15.370], ["M9", 100.827, 17.170], ["M9", 100.827, 18.970], ["M9", 100.827, 20.770], ["M9", 100.827, 22.570], ["M9", 100.827, 58.170], ["M9", 100.827, 59.770], ["M9", 100.827, 61.370], ["M9", 100.827, 62.970], ["M9", 100.827, 64.570], ["M9", 100.827, 66.170], ["M9", 100.827, 67.770], ["M9", 100.827, 69.370], ["M9", 100.827, 70.970], ["M9", 100.827, 72.570], ["M9", 100.827, 108.170], ["M9", 100.827, 109.770], ["M9", 100.827, 111.370], ["M9", 100.827, 112.970], ["M9", 100.827, 114.570], ["M9", 100.827, 116.170], ["M9", 100.827, 117.770], ["M9", 100.827, 119.370], ["M9", 100.827, 120.970], ["M9", 100.827, 122.570], ["M9", 100.827, 158.170], ["M9", 100.827, 159.970], ["M9", 100.827, 161.770], ["M9", 100.827, 163.570], ["M9", 100.827, 165.370], ["M9", 100.827, 167.170], ["M9", 100.827, 168.970], ["M9", 100.827, 170.770], ["M9", 100.827, 172.570], ["M9", 107.604, 8.170], ["M9", 107.604, 9.970], ["M9", 107.604, 11.770], ["M9", 107.604, 13.570], ["M9", 107.604, 15.370], ["M9", 107.604, 17.170], ["M9", 107.604, 18.970], ["M9", 107.604, 20.770], ["M9", 107.604, 22.570], ["M9", 107.604, 58.170], ["M9", 107.604, 59.770], ["M9", 107.604, 61.370], ["M9", 107.604, 62.970], ["M9", 107.604, 64.570], ["M9", 107.604, 66.170], ["M9", 107.604, 67.770], ["M9", 107.604, 69.370], ["M9", 107.604, 70.970], ["M9", 107.604, 72.570], ["M9", 107.604, 108.170], ["M9", 107.604, 109.770], ["M9", 107.604, 111.370], ["M9", 107.604, 112.970], ["M9", 107.604, 114.570], ["M9", 107.604, 116.170], ["M9", 107.604, 117.770], ["M9", 107.604, 119.370], ["M9", 107.604, 120.970], ["M9", 107.604, 122.570], ["M9", 107.604, 158.170], ["M9", 107.604, 159.970], ["M9", 107.604, 161.770], ["M9", 107.604, 163.570], ["M9", 107.604, 165.370], ["M9", 107.604, 167.170], ["M9", 107.604, 168.970], ["M9", 107.604, 170.770], ["M9", 107.604, 172.570], ["M9", 147.592, 8.170], ["M9", 147.592, 9.970], ["M9", 147.592, 11.770], ["M9", 147.592, 13.570], ["M9", 147.592, 15.370], ["M9", 147.592, 17.170], ["M9", 147.592, 18.970], ["M9", 147.592, 20.770], ["M9", 147.592, 22.570], ["M9", 147.592, 58.170], ["M9", 147.592, 59.770], ["M9", 147.592, 61.370], ["M9", 147.592, 62.970], ["M9", 147.592, 64.570], ["M9", 147.592, 66.170], ["M9", 147.592, 67.770], ["M9", 147.592, 69.370], ["M9", 147.592, 70.970], ["M9", 147.592, 72.570], ["M9", 147.592, 108.170], ["M9", 147.592, 109.770], ["M9", 147.592, 111.370], ["M9", 147.592, 112.970], ["M9", 147.592, 114.570], ["M9", 147.592, 116.170], ["M9", 147.592, 117.770], ["M9", 147.592, 119.370], ["M9", 147.592, 120.970], ["M9", 147.592, 122.570], ["M9", 147.592, 158.170], ["M9", 147.592, 159.970], ["M9", 147.592, 161.770], ["M9", 147.592, 163.570], ["M9", 147.592, 165.370], ["M9", 147.592, 167.170], ["M9", 147.592, 168.970], ["M9", 147.592, 170.770], ["M9", 147.592, 172.570], ["M9", 156.359, 8.170], ["M9", 156.359, 9.970], ["M9", 156.359, 11.770], ["M9", 156.359, 13.570], ["M9", 156.359, 15.370], ["M9", 156.359, 17.170], ["M9", 156.359, 18.970], ["M9", 156.359, 20.770], ["M9", 156.359, 22.570], ["M9", 156.359, 58.170], ["M9", 156.359, 59.770], ["M9", 156.359, 61.370], ["M9", 156.359, 62.970], ["M9", 156.359, 64.570], ["M9", 156.359, 66.170], ["M9", 156.359, 67.770], ["M9", 156.359, 69.370], ["M9", 156.359, 70.970], ["M9", 156.359, 72.570], ["M9", 156.359, 108.170], ["M9", 156.359, 109.770], ["M9", 156.359, 111.370], ["M9", 156.359, 112.970], ["M9", 156.359, 114.570], ["M9", 156.359, 116.170], ["M9", 156.359, 117.770], ["M9", 156.359, 119.370], ["M9", 156.359, 120.970], ["M9", 156.359, 122.570], ["M9", 156.359, 158.170], ["M9", 156.359, 159.970], ["M9", 156.359, 161.770], ["M9", 156.359, 163.570], ["M9", 156.359, 165.370], ["M9", 156.359, 167.170], ["M9", 156.359, 168.970], ["M9", 156.359, 170.770], ["M9", 156.359, 172.570], ["M9", 201.753, 8.170], ["M9", 201.753, 9.970], ["M9", 201.753, 11.770], ["M9", 201.753, 13.570], ["M9", 201.753, 15.370], ["M9", 201.753, 17.170], ["M9", 201.753, 18.970], ["M9", 201.753, 20.770], ["M9", 201.753, 22.570], ["M9", 201.753, 58.170], ["M9", 201.753, 59.770], ["M9", 201.753, 61.370], ["M9", 201.753, 62.970], ["M9", 201.753, 64.570], ["M9", 201.753, 66.170], ["M9", 201.753, 67.770], ["M9", 201.753, 69.370], ["M9", 201.753, 70.970], ["M9", 201.753, 72.570], ["M9", 201.753, 108.170], ["M9", 201.753, 109.770], ["M9", 201.753, 111.370], ["M9", 201.753, 112.970], ["M9", 201.753, 114.570], ["M9", 201.753, 116.170], ["M9", 201.753, 117.770], ["M9", 201.753, 119.370], ["M9", 201.753, 120.970], ["M9", 201.753, 122.570], ["M9", 201.753, 158.170], ["M9", 201.753, 159.970], ["M9", 201.753, 161.770], ["M9", 201.753, 163.570], ["M9", 201.753, 165.370], ["M9", 201.753, 167.170], ["M9", 201.753, 168.970], ["M9", 201.753, 170.770], ["M9", 201.753, 172.570], ["M9", 208.044, 8.170], ["M9", 208.044, 9.970], ["M9", 208.044, 11.770], ["M9", 208.044, 13.570], ["M9", 208.044, 15.370], ["M9", 208.044, 17.170], ["M9", 208.044, 18.970], ["M9", 208.044, 20.770], ["M9", 208.044, 22.570], ["M9", 208.044, 58.170], ["M9", 208.044, 59.770], ["M9", 208.044, 61.370], ["M9", 208.044, 62.970], ["M9", 208.044, 64.570], ["M9", 208.044, 66.170], ["M9", 208.044, 67.770], ["M9", 208.044, 69.370], ["M9", 208.044, 70.970], ["M9", 208.044, 72.570], ["M9", 208.044, 108.170], ["M9", 208.044, 109.770], ["M9", 208.044, 111.370], ["M9", 208.044, 112.970], ["M9", 208.044, 114.570], ["M9", 208.044, 116.170], ["M9", 208.044, 117.770], ["M9", 208.044, 119.370], ["M9", 208.044, 120.970], ["M9", 208.044, 122.570], ["M9", 208.044, 158.170], ["M9", 208.044, 159.970], ["M9", 208.044, 161.770], ["M9", 208.044, 163.570], ["M9", 208.044, 165.370], ["M9", 208.044, 167.170], ["M9", 208.044, 168.970], ["M9", 208.044, 170.770], ["M9", 208.044, 172.570], ["M9", 248.301, 8.170], ["M9", 248.301, 9.970], ["M9", 248.301, 11.770], ["M9", 248.301, 13.570], ["M9", 248.301, 15.370], ["M9", 248.301, 17.170], ["M9", 248.301, 18.970], ["M9", 248.301, 20.770], ["M9", 248.301, 22.570], ["M9", 248.301, 58.170], ["M9", 248.301, 59.770], ["M9", 248.301, 61.370], ["M9", 248.301, 62.970], ["M9", 248.301, 64.570], ["M9", 248.301, 66.170], ["M9", 248.301, 67.770], ["M9", 248.301, 69.370], ["M9", 248.301, 70.970], ["M9", 248.301, 72.570], ["M9", 248.301, 108.170], ["M9", 248.301, 109.770], ["M9", 248.301, 111.370], ["M9", 248.301, 112.970], ["M9", 248.301, 114.570], ["M9", 248.301, 116.170], ["M9", 248.301, 117.770], ["M9", 248.301, 119.370], ["M9", 248.301, 120.970], ["M9", 248.301, 122.570], ["M9", 248.301, 158.170], ["M9", 248.301, 159.970], ["M9", 248.301, 161.770], ["M9", 248.301, 163.570], ["M9", 248.301, 165.370], ["M9", 248.301, 167.170], ["M9", 248.301, 168.970], ["M9", 248.301, 170.770], ["M9", 248.301, 172.570], ["M9", 254.592, 8.170], ["M9", 254.592, 9.970], ["M9", 254.592, 11.770], ["M9", 254.592, 13.570], ["M9", 254.592, 15.370], ["M9", 254.592, 17.170], ["M9", 254.592, 18.970], ["M9", 254.592, 20.770], ["M9", 254.592, 22.570], ["M9", 254.592, 58.170], ["M9", 254.592, 59.770], ["M9", 254.592, 61.370], ["M9", 254.592, 62.970], ["M9", 254.592, 64.570], ["M9", 254.592, 66.170], ["M9", 254.592, 67.770], ["M9", 254.592, 69.370], ["M9", 254.592, 70.970], ["M9", 254.592, 72.570], ["M9", 254.592, 108.170], ["M9", 254.592, 109.770], ["M9", 254.592, 111.370], ["M9", 254.592, 112.970], ["M9", 254.592, 114.570], ["M9", 254.592, 116.170], ["M9", 254.592, 117.770], ["M9", 254.592, 119.370], ["M9", 254.592, 120.970], ["M9", 254.592, 122.570], ["M9", 254.592, 158.170], ["M9", 254.592, 159.970], ["M9", 254.592, 161.770], ["M9", 254.592, 163.570], ["M9", 254.592, 165.370], ["M9", 254.592, 167.170], ["M9", 254.592, 168.970], ["M9", 254.592, 170.770], ["M9", 254.592, 172.570], ["M9", 261.369, 8.170], ["M9", 261.369, 9.970], ["M9", 261.369, 11.770], ["M9", 261.369, 13.570], ["M9", 261.369, 15.370], ["M9", 261.369, 17.170], ["M9", 261.369, 18.970], ["M9", 261.369, 20.770], ["M9", 261.369, 22.570], ["M9", 261.369, 58.170], ["M9", 261.369, 59.770], ["M9", 261.369, 61.370], ["M9", 261.369, 62.970], ["M9", 261.369, 64.570], ["M9", 261.369, 66.170], ["M9", 261.369, 67.770], ["M9", 261.369, 69.370], ["M9", 261.369, 70.970], ["M9", 261.369, 72.570], ["M9", 261.369, 108.170], ["M9", 261.369, 109.770], ["M9", 261.369, 111.370], ["M9", 261.369, 112.970], ["M9", 261.369, 114.570], ["M9", 261.369, 116.170], ["M9", 261.369, 117.770], ["M9", 261.369, 119.370], ["M9", 261.369, 120.970], ["M9", 261.369, 122.570], ["M9", 261.369, 158.170], ["M9", 261.369, 159.970], ["M9", 261.369, 161.770], ["M9", 261.369, 163.570], ["M9", 261.369, 165.370], ["M9", 261.369, 167.170], ["M9", 261.369, 168.970], ["M9", 261.369, 170.770], ["M9", 261.369, 172.570], ["M9", 299.898, 8.170], ["M9", 299.898, 9.970], ["M9", 299.898, 11.770], ["M9", 299.898, 13.570], ["M9", 299.898, 15.370], ["M9", 299.898, 17.170], ["M9", 299.898, 18.970], ["M9", 299.898, 20.770], ["M9", 299.898, 22.570], ["M9", 299.898, 58.170], ["M9", 299.898, 59.770], ["M9", 299.898, 61.370], ["M9", 299.898, 62.970], ["M9", 299.898, 64.570], ["M9", 299.898, 66.170], ["M9", 299.898, 67.770], ["M9", 299.898, 69.370], ["M9", 299.898, 70.970], ["M9", 299.898, 72.570], ["M9", 299.898, 108.170], ["M9", 299.898, 109.770], ["M9", 299.898, 111.370], ["M9", 299.898, 112.970], ["M9", 299.898, 114.570], ["M9", 299.898, 116.170], ["M9", 299.898, 117.770], ["M9", 299.898, 119.370], ["M9", 299.898, 120.970], ["M9", 299.898, 122.570], ["M9", 299.898, 158.170], ["M9", 299.898, 159.970], ["M9", 299.898, 161.770], ["M9", 299.898, 163.570], ["M9", 299.898, 165.370], ["M9", 299.898, 167.170], ["M9", 299.898, 168.970], ["M9", 299.898, 170.770], ["M9", 299.898, 172.570]]
