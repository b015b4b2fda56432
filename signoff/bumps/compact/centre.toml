# Feed points of the centred bump pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 38.676, 32.570], ["M9", 38.676, 32.981], ["M9", 38.676, 33.391], ["M9", 38.676, 33.802], ["M9", 38.676, 34.212], ["M9", 38.676, 34.623], ["M9", 38.676, 35.033], ["M9", 38.676, 35.444], ["M9", 38.676, 35.854], ["M9", 38.676, 36.265], ["M9", 38.676, 36.675], ["M9", 38.676, 37.086], ["M9", 38.676, 37.496], ["M9", 38.676, 37.907], ["M9", 38.676, 38.317], ["M9", 38.676, 38.728], ["M9", 38.676, 39.138], ["M9", 38.676, 39.549], ["M9", 38.676, 39.959], ["M9", 38.676, 40.370], ["M9", 38.676, 40.781], ["M9", 38.676, 41.191], ["M9", 38.676, 41.602], ["M9", 38.676, 42.012], ["M9", 38.676, 42.423], ["M9", 38.676, 42.833], ["M9", 38.676, 43.244], ["M9", 38.676, 43.654], ["M9", 38.676, 44.065], ["M9", 38.676, 44.475], ["M9", 38.676, 44.886], ["M9", 38.676, 45.296], ["M9", 38.676, 45.707], ["M9", 38.676, 46.117], ["M9", 38.676, 46.528], ["M9", 38.676, 46.938], ["M9", 38.676, 47.349], ["M9", 38.676, 47.759], ["M9", 38.676, 48.170], ["M9", 38.676, 82.570], ["M9", 38.676, 82.981], ["M9", 38.676, 83.391], ["M9", 38.676, 83.802], ["M9", 38.676, 84.212], ["M9", 38.676, 84.623], ["M9", 38.676, 85.033], ["M9", 38.676, 85.444], ["M9", 38.676, 85.854], ["M9", 38.676, 86.265], ["M9", 38.676, 86.675], ["M9", 38.676, 87.086], ["M9", 38.676, 87.496], ["M9", 38.676, 87.907], ["M9", 38.676, 88.317], ["M9", 38.676, 88.728], ["M9", 38.676, 89.138], ["M9", 38.676, 89.549], ["M9", 38.676, 89.959], ["M9", 38.676, 90.370], ["M9", 38.676, 90.781], ["M9", 38.676, 91.191], ["M9", 38.676, 91.602], ["M9", 38.676, 92.012], ["M9", 38.676, 92.423], ["M9", 38.676, 92.833], ["M9", 38.676, 93.244], ["M9", 38.676, 93.654], ["M9", 38.676, 94.065], ["M9", 38.676, 94.475], ["M9", 38.676, 94.886], ["M9", 38.676, 95.296], ["M9", 38.676, 95.707], ["M9", 38.676, 96.117], ["M9", 38.676, 96.528], ["M9", 38.676, 96.938], ["M9", 38.676, 97.349], ["M9", 38.676, 97.759], ["M9", 38.676, 98.170], ["M9", 38.676, 132.570], ["M9", 38.676, 132.970], ["M9", 38.676, 133.370], ["M9", 38.676, 133.770], ["M9", 38.676, 134.170], ["M9", 38.676, 134.570], ["M9", 38.676, 134.970], ["M9", 38.676, 135.370], ["M9", 38.676, 135.770], ["M9", 38.676, 136.170], ["M9", 38.676, 136.570], ["M9", 38.676, 136.970], ["M9", 38.676, 137.370], ["M9", 38.676, 137.770], ["M9", 38.676, 138.170], ["M9", 38.676, 138.570], ["M9", 38.676, 138.970], ["M9", 38.676, 139.370], ["M9", 38.676, 139.770], ["M9", 38.676, 140.170], ["M9", 38.676, 140.570], ["M9", 38.676, 140.970], ["M9", 38.676, 141.370], ["M9", 38.676, 141.770], ["M9", 38.676, 142.170], ["M9", 38.676, 142.570], ["M9", 38.676, 142.970], ["M9", 38.676, 143.370], ["M9", 38.676, 143.770], ["M9", 38.676, 144.170], ["M9", 38.676, 144.570], ["M9", 38.676, 144.970], ["M9", 38.676, 145.370], ["M9", 38.676, 145.770], ["M9", 38.676, 146.170], ["M9", 38.676, 146.570], ["M9", 38.676, 146.970], ["M9", 38.676, 147.370], ["M9", 38.676, 147.770], ["M9", 38.676, 148.170], ["M9", 38.676, 182.570], ["M9", 38.676, 183.008], ["M9", 38.676, 183.446], ["M9", 38.676, 183.884], ["M9", 38.676, 184.322], ["M9", 38.676, 184.760], ["M9", 38.676, 185.198], ["M9", 38.676, 185.636], ["M9", 38.676, 186.074], ["M9", 38.676, 186.512], ["M9", 38.676, 186.950], ["M9", 85.236, 32.570], ["M9", 85.236, 32.981], ["M9", 85.236, 33.391], ["M9", 85.236, 33.802], ["M9", 85.236, 34.212], ["M9", 85.236, 34.623], ["M9", 85.236, 35.033], ["M9", 85.236, 35.444], ["M9", 85.236, 35.854], ["M9", 85.236, 36.265], ["M9", 85.236, 36.675], ["M9", 85.236, 37.086], ["M9", 85.236, 37.496], ["M9", 85.236, 37.907], ["M9", 85.236, 38.317], ["M9", 85.236, 38.728], ["M9", 85.236, 39.138], ["M9", 85.236, 39.549], ["M9", 85.236, 39.959], ["M9", 85.236, 40.370], ["M9", 85.236, 40.781], ["M9", 85.236, 41.191], ["M9", 85.236, 41.602], ["M9", 85.236, 42.012], ["M9", 85.236, 42.423], ["M9", 85.236, 42.833], ["M9", 85.236, 43.244], ["M9", 85.236, 43.654], ["M9", 85.236, 44.065], ["M9", 85.236, 44.475], ["M9", 85.236, 44.886], ["M9", 85.236, 45.296], ["M9", 85.236, 45.707], ["M9", 85.236, 46.117], ["M9", 85.236, 46.528], ["M9", 85.236, 46.938], ["M9", 85.236, 47.349], ["M9", 85.236, 47.759], ["M9", 85.236, 48.170], ["M9", 85.236, 82.570], ["M9", 85.236, 82.981], ["M9", 85.236, 83.391], ["M9", 85.236, 83.802], ["M9", 85.236, 84.212], ["M9", 85.236, 84.623], ["M9", 85.236, 85.033], ["M9", 85.236, 85.444], ["M9", 85.236, 85.854], ["M9", 85.236, 86.265], ["M9", 85.236, 86.675], ["M9", 85.236, 87.086], ["M9", 85.236, 87.496], ["M9", 85.236, 87.907], ["M9", 85.236, 88.317], ["M9", 85.236, 88.728], ["M9", 85.236, 89.138], ["M9", 85.236, 89.549], ["M9", 85.236, 89.959], ["M9", 85.236, 90.370], ["M9", 85.236, 90.781], ["M9", 85.236, 91.191], ["M9", 85.236, 91.602], ["M9", 85.236, 92.012], ["M9", 85.236, 92.423], ["M9", 85.236, 92.833], ["M9", 85.236, 93.244], ["M9", 85.236, 93.654], ["M9", 85.236, 94.065], ["M9", 85.236, 94.475], ["M9", 85.236, 94.886], ["M9", 85.236, 95.296], ["M9", 85.236, 95.707], ["M9", 85.236, 96.117], ["M9", 85.236, 96.528], ["M9", 85.236, 96.938], ["M9", 85.236, 97.349], ["M9", 85.236, 97.759], ["M9", 85.236, 98.170], ["M9", 85.236, 132.570], ["M9", 85.236, 132.970], ["M9", 85.236, 133.370], ["M9", 85.236, 133.770], ["M9", 85.236, 134.170], ["M9", 85.236, 134.570], ["M9", 85.236, 134.970], ["M9", 85.236, 135.370], ["M9", 85.236, 135.770], ["M9", 85.236, 136.170], ["M9", 85.236, 136.570], ["M9", 85.236, 136.970], ["M9", 85.236, 137.370], ["M9", 85.236, 137.770], ["M9", 85.236, 138.170], ["M9", 85.236, 138.570], ["M9", 85.236, 138.970], ["M9", 85.236, 139.370], ["M9", 85.236, 139.770], ["M9", 85.236, 140.170], ["M9", 85.236, 140.570], ["M9", 85.236, 140.970], ["M9", 85.236, 141.370], ["M9", 85.236, 141.770], ["M9", 85.236, 142.170], ["M9", 85.236, 142.570], ["M9", 85.236, 142.970], ["M9", 85.236, 143.370], ["M9", 85.236, 143.770], ["M9", 85.236, 144.170], ["M9", 85.236, 144.570], ["M9", 85.236, 144.970], ["M9", 85.236, 145.370], ["M9", 85.236, 145.770], ["M9", 85.236, 146.170], ["M9", 85.236, 146.570], ["M9", 85.236, 146.970], ["M9", 85.236, 147.370], ["M9", 85.236, 147.770], ["M9", 85.236, 148.170], ["M9", 85.236, 182.570], ["M9", 85.236, 183.008], ["M9", 85.236, 183.446], ["M9", 85.236, 183.884], ["M9", 85.236, 184.322], ["M9", 85.236, 184.760], ["M9", 85.236, 185.198], ["M9", 85.236, 185.636], ["M9", 85.236, 186.074], ["M9", 85.236, 186.512], ["M9", 85.236, 186.950], ["M9", 98.027, 33.170], ["M9", 98.027, 34.770], ["M9", 98.027, 36.370], ["M9", 98.027, 37.970], ["M9", 98.027, 39.570], ["M9", 98.027, 41.170], ["M9", 98.027, 42.770], ["M9", 98.027, 44.370], ["M9", 98.027, 45.970], ["M9", 98.027, 47.570], ["M9", 98.027, 83.170], ["M9", 98.027, 84.770], ["M9", 98.027, 86.370], ["M9", 98.027, 87.970], ["M9", 98.027, 89.570], ["M9", 98.027, 91.170], ["M9", 98.027, 92.770], ["M9", 98.027, 94.370], ["M9", 98.027, 95.970], ["M9", 98.027, 97.570], ["M9", 98.027, 133.170], ["M9", 98.027, 134.970], ["M9", 98.027, 136.770], ["M9", 98.027, 138.570], ["M9", 98.027, 140.370], ["M9", 98.027, 142.170], ["M9", 98.027, 143.970], ["M9", 98.027, 145.770], ["M9", 98.027, 147.570], ["M9", 98.027, 183.170], ["M9", 98.027, 184.970], ["M9", 98.027, 186.770], ["M9", 98.027, 188.570], ["M9", 98.027, 190.370], ["M9", 98.027, 192.170], ["M9", 98.027, 193.970], ["M9", 98.027, 195.770], ["M9", 98.027, 197.570], ["M9", 137.992, 33.170], ["M9", 137.992, 34.770], ["M9", 137.992, 36.370], ["M9", 137.992, 37.970], ["M9", 137.992, 39.570], ["M9", 137.992, 41.170], ["M9", 137.992, 42.770], ["M9", 137.992, 44.370], ["M9", 137.992, 45.970], ["M9", 137.992, 47.570], ["M9", 137.992, 83.170], ["M9", 137.992, 84.770], ["M9", 137.992, 86.370], ["M9", 137.992, 87.970], ["M9", 137.992, 89.570], ["M9", 137.992, 91.170], ["M9", 137.992, 92.770], ["M9", 137.992, 94.370], ["M9", 137.992, 95.970], ["M9", 137.992, 97.570], ["M9", 137.992, 133.170], ["M9", 137.992, 134.970], ["M9", 137.992, 136.770], ["M9", 137.992, 138.570], ["M9", 137.992, 140.370], ["M9", 137.992, 142.170], ["M9", 137.992, 143.970], ["M9", 137.992, 145.770], ["M9", 137.992, 147.570], ["M9", 137.992, 183.170], ["M9", 137.992, 184.970], ["M9", 137.992, 186.770], ["M9", 137.992, 188.570], ["M9", 137.992, 190.370], ["M9", 137.992, 192.170], ["M9", 137.992, 193.970], ["M9", 137.992, 195.770], ["M9", 137.992, 197.570], ["M9", 144.792, 33.170], ["M9", 144.792, 34.770], ["M9", 144.792, 36.370], ["M9", 144.792, 37.970], ["M9", 144.792, 39.570], ["M9", 144.792, 41.170], ["M9", 144.792, 42.770], ["M9", 144.792, 44.370], ["M9", 144.792, 45.970], ["M9", 144.792, 47.570], ["M9", 144.792, 83.170], ["M9", 144.792, 84.770], ["M9", 144.792, 86.370], ["M9", 144.792, 87.970], ["M9", 144.792, 89.570], ["M9", 144.792, 91.170], ["M9", 144.792, 92.770], ["M9", 144.792, 94.370], ["M9", 144.792, 95.970], ["M9", 144.792, 97.570], ["M9", 144.792, 133.170], ["M9", 144.792, 134.970], ["M9", 144.792, 136.770], ["M9", 144.792, 138.570], ["M9", 144.792, 140.370], ["M9", 144.792, 142.170], ["M9", 144.792, 143.970], ["M9", 144.792, 145.770], ["M9", 144.792, 147.570], ["M9", 144.792, 183.170], ["M9", 144.792, 184.970], ["M9", 144.792, 186.770], ["M9", 144.792, 188.570], ["M9", 144.792, 190.370], ["M9", 144.792, 192.170], ["M9", 144.792, 193.970], ["M9", 144.792, 195.770], ["M9", 144.792, 197.570], ["M9", 185.885, 33.170], ["M9", 185.885, 34.770], ["M9", 185.885, 36.370], ["M9", 185.885, 37.970], ["M9", 185.885, 39.570], ["M9", 185.885, 41.170], ["M9", 185.885, 42.770], ["M9", 185.885, 44.370], ["M9", 185.885, 45.970], ["M9", 185.885, 47.570], ["M9", 185.885, 83.170], ["M9", 185.885, 84.770], ["M9", 185.885, 86.370], ["M9", 185.885, 87.970], ["M9", 185.885, 89.570], ["M9", 185.885, 91.170], ["M9", 185.885, 92.770], ["M9", 185.885, 94.370], ["M9", 185.885, 95.970], ["M9", 185.885, 97.570], ["M9", 185.885, 133.170], ["M9", 185.885, 134.970], ["M9", 185.885, 136.770], ["M9", 185.885, 138.570], ["M9", 185.885, 140.370], ["M9", 185.885, 142.170], ["M9", 185.885, 143.970], ["M9", 185.885, 145.770], ["M9", 185.885, 147.570], ["M9", 185.885, 183.170], ["M9", 185.885, 184.970], ["M9", 185.885, 186.770], ["M9", 185.885, 188.570], ["M9", 185.885, 190.370], ["M9", 185.885, 192.170], ["M9", 185.885, 193.970], ["M9", 185.885, 195.770], ["M9", 185.885, 197.570], ["M9", 192.662, 33.170], ["M9", 192.662, 34.770], ["M9", 192.662, 36.370], ["M9", 192.662, 37.970], ["M9", 192.662, 39.570], ["M9", 192.662, 41.170], ["M9", 192.662, 42.770], ["M9", 192.662, 44.370], ["M9", 192.662, 45.970], ["M9", 192.662, 47.570], ["M9", 192.662, 83.170], ["M9", 192.662, 84.770], ["M9", 192.662, 86.370], ["M9", 192.662, 87.970], ["M9", 192.662, 89.570], ["M9", 192.662, 91.170], ["M9", 192.662, 92.770], ["M9", 192.662, 94.370], ["M9", 192.662, 95.970], ["M9", 192.662, 97.570], ["M9", 192.662, 133.170], ["M9", 192.662, 134.970], ["M9", 192.662, 136.770], ["M9", 192.662, 138.570], ["M9", 192.662, 140.370], ["M9", 192.662, 142.170], ["M9", 192.662, 143.970], ["M9", 192.662, 145.770], ["M9", 192.662, 147.570], ["M9", 192.662, 183.170], ["M9", 192.662, 184.970], ["M9", 192.662, 186.770], ["M9", 192.662, 188.570], ["M9", 192.662, 190.370], ["M9", 192.662, 192.170], ["M9", 192.662, 193.970], ["M9", 192.662, 195.770], ["M9", 192.662, 197.570], ["M9", 199.236, 32.570], ["M9", 199.236, 32.981], ["M9", 199.236, 33.391], ["M9", 199.236, 33.802], ["M9", 199.236, 34.212], ["M9", 199.236, 34.623], ["M9", 199.236, 35.033], ["M9", 199.236, 35.444], ["M9", 199.236, 35.854], ["M9", 199.236, 36.265], ["M9", 199.236, 36.675], ["M9", 199.236, 37.086], ["M9", 199.236, 37.496], ["M9", 199.236, 37.907], ["M9", 199.236, 38.317], ["M9", 199.236, 38.728], ["M9", 199.236, 39.138], ["M9", 199.236, 39.549], ["M9", 199.236, 39.959], ["M9", 199.236, 40.370], ["M9", 199.236, 40.781], ["M9", 199.236, 41.191], ["M9", 199.236, 41.602], ["M9", 199.236, 42.012], ["M9", 199.236, 42.423], ["M9", 199.236, 42.833], ["M9", 199.236, 43.244], ["M9", 199.236, 43.654], ["M9", 199.236, 44.065], ["M9", 199.236, 44.475], ["M9", 199.236, 44.886], ["M9", 199.236, 45.296], ["M9", 199.236, 45.707], ["M9", 199.236, 46.117], ["M9", 199.236, 46.528], ["M9", 199.236, 46.938], ["M9", 199.236, 47.349], ["M9", 199.236, 47.759], ["M9", 199.236, 48.170], ["M9", 199.236, 82.570], ["M9", 199.236, 82.981], ["M9", 199.236, 83.391], ["M9", 199.236, 83.802], ["M9", 199.236, 84.212], ["M9", 199.236, 84.623], ["M9", 199.236, 85.033], ["M9", 199.236, 85.444], ["M9", 199.236, 85.854], ["M9", 199.236, 86.265], ["M9", 199.236, 86.675], ["M9", 199.236, 87.086], ["M9", 199.236, 87.496], ["M9", 199.236, 87.907], ["M9", 199.236, 88.317], ["M9", 199.236, 88.728], ["M9", 199.236, 89.138], ["M9", 199.236, 89.549], ["M9", 199.236, 89.959], ["M9", 199.236, 90.370], ["M9", 199.236, 90.781], ["M9", 199.236, 91.191], ["M9", 199.236, 91.602], ["M9", 199.236, 92.012], ["M9", 199.236, 92.423], ["M9", 199.236, 92.833], ["M9", 199.236, 93.244], ["M9", 199.236, 93.654], ["M9", 199.236, 94.065], ["M9", 199.236, 94.475], ["M9", 199.236, 94.886], ["M9", 199.236, 95.296], ["M9", 199.236, 95.707], ["M9", 199.236, 96.117], ["M9", 199.236, 96.528], ["M9", 199.236, 96.938], ["M9", 199.236, 97.349], ["M9", 199.236, 97.759], ["M9", 199.236, 98.170], ["M9", 199.236, 132.570], ["M9", 199.236, 132.970], ["M9", 199.236, 133.370], ["M9", 199.236, 133.770], ["M9", 199.236, 134.170], ["M9", 199.236, 134.570], ["M9", 199.236, 134.970], ["M9", 199.236, 135.370], ["M9", 199.236, 135.770], ["M9", 199.236, 136.170], ["M9", 199.236, 136.570], ["M9", 199.236, 136.970], ["M9", 199.236, 137.370], ["M9", 199.236, 137.770], ["M9", 199.236, 138.170], ["M9", 199.236, 138.570], ["M9", 199.236, 138.970], ["M9", 199.236, 139.370], ["M9", 199.236, 139.770], ["M9", 199.236, 140.170], ["M9", 199.236, 140.570], ["M9", 199.236, 140.970], ["M9", 199.236, 141.370], ["M9", 199.236, 141.770], ["M9", 199.236, 142.170], ["M9", 199.236, 142.570], ["M9", 199.236, 142.970], ["M9", 199.236, 143.370], ["M9", 199.236, 143.770], ["M9", 199.236, 144.170], ["M9", 199.236, 144.570], ["M9", 199.236, 144.970], ["M9", 199.236, 145.370], ["M9", 199.236, 145.770], ["M9", 199.236, 146.170], ["M9", 199.236, 146.570], ["M9", 199.236, 146.970], ["M9", 199.236, 147.370], ["M9", 199.236, 147.770], ["M9", 199.236, 148.170], ["M9", 199.236, 182.570], ["M9", 199.236, 183.008], ["M9", 199.236, 183.446], ["M9", 199.236, 183.884], ["M9", 199.236, 184.322], ["M9", 199.236, 184.760], ["M9", 199.236, 185.198], ["M9", 199.236, 185.636], ["M9", 199.236, 186.074], ["M9", 199.236, 186.512], ["M9", 199.236, 186.950], ["M9", 239.210, 33.170], ["M9", 239.210, 34.770], ["M9", 239.210, 36.370], ["M9", 239.210, 37.970], ["M9", 239.210, 39.570], ["M9", 239.210, 41.170], ["M9", 239.210, 42.770], ["M9", 239.210, 44.370], ["M9", 239.210, 45.970], ["M9", 239.210, 47.570], ["M9", 239.210, 83.170], ["M9", 239.210, 84.770], ["M9", 239.210, 86.370], ["M9", 239.210, 87.970], ["M9", 239.210, 89.570], ["M9", 239.210, 91.170], ["M9", 239.210, 92.770], ["M9", 239.210, 94.370], ["M9", 239.210, 95.970], ["M9", 239.210, 97.570], ["M9", 239.210, 133.170], ["M9", 239.210, 134.970], ["M9", 239.210, 136.770], ["M9", 239.210, 138.570], ["M9", 239.210, 140.370], ["M9", 239.210, 142.170], ["M9", 239.210, 143.970], ["M9", 239.210, 145.770], ["M9", 239.210, 147.570], ["M9", 239.210, 183.170], ["M9", 239.210, 184.970], ["M9", 239.210, 186.770], ["M9", 239.210, 188.570], ["M9", 239.210, 190.370], ["M9", 239.210, 192.170], ["M9", 239.210, 193.970], ["M9", 239.210, 195.770], ["M9", 239.210, 197.570], ["M9", 245.716, 32.570], ["M9", 245.716, 32.981], ["M9", 245.716, 33.391], ["M9", 245.716, 33.802], ["M9", 245.716, 34.212], ["M9", 245.716, 34.623], ["M9", 245.716, 35.033], ["M9", 245.716, 35.444], ["M9", 245.716, 35.854], ["M9", 245.716, 36.265], ["M9", 245.716, 36.675], ["M9", 245.716, 37.086], ["M9", 245.716, 37.496], ["M9", 245.716, 37.907], ["M9", 245.716, 38.317], ["M9", 245.716, 38.728], ["M9", 245.716, 39.138], ["M9", 245.716, 39.549], ["M9", 245.716, 39.959], ["M9", 245.716, 40.370], ["M9", 245.716, 40.781], ["M9", 245.716, 41.191], ["M9", 245.716, 41.602], ["M9", 245.716, 42.012], ["M9", 245.716, 42.423], ["M9", 245.716, 42.833], ["M9", 245.716, 43.244], ["M9", 245.716, 43.654], ["M9", 245.716, 44.065], ["M9", 245.716, 44.475], ["M9", 245.716, 44.886], ["M9", 245.716, 45.296], ["M9", 245.716, 45.707], ["M9", 245.716, 46.117], ["M9", 245.716, 46.528], ["M9", 245.716, 46.938], ["M9", 245.716, 47.349], ["M9", 245.716, 47.759], ["M9", 245.716, 48.170], ["M9", 245.716, 82.570], ["M9", 245.716, 82.981], ["M9", 245.716, 83.391], ["M9", 245.716, 83.802], ["M9", 245.716, 84.212], ["M9", 245.716, 84.623], ["M9", 245.716, 85.033], ["M9", 245.716, 85.444], ["M9", 245.716, 85.854], ["M9", 245.716, 86.265], ["M9", 245.716, 86.675], ["M9", 245.716, 87.086], ["M9", 245.716, 87.496], ["M9", 245.716, 87.907], ["M9", 245.716, 88.317], ["M9", 245.716, 88.728], ["M9", 245.716, 89.138], ["M9", 245.716, 89.549], ["M9", 245.716, 89.959], ["M9", 245.716, 90.370], ["M9", 245.716, 90.781], ["M9", 245.716, 91.191], ["M9", 245.716, 91.602], ["M9", 245.716, 92.012], ["M9", 245.716, 92.423], ["M9", 245.716, 92.833], ["M9", 245.716, 93.244], ["M9", 245.716, 93.654], ["M9", 245.716, 94.065], ["M9", 245.716, 94.475], ["M9", 245.716, 94.886], ["M9", 245.716, 95.296], ["M9", 245.716, 95.707], ["M9", 245.716, 96.117], ["M9", 245.716, 96.528], ["M9", 245.716, 96.938], ["M9", 245.716, 97.349], ["M9", 245.716, 97.759], ["M9", 245.716, 98.170], ["M9", 245.716, 132.570], ["M9", 245.716, 132.970], ["M9", 245.716, 133.370], ["M9", 245.716, 133.770], ["M9", 245.716, 134.170], ["M9", 245.716, 134.570], ["M9", 245.716, 134.970], ["M9", 245.716, 135.370], ["M9", 245.716, 135.770], ["M9", 245.716, 136.170], ["M9", 245.716, 136.570], ["M9", 245.716, 136.970], ["M9", 245.716, 137.370], ["M9", 245.716, 137.770], ["M9", 245.716, 138.170], ["M9", 245.716, 138.570], ["M9", 245.716, 138.970], ["M9", 245.716, 139.370], ["M9", 245.716, 139.770], ["M9", 245.716, 140.170], ["M9", 245.716, 140.570], ["M9", 245.716, 140.970], ["M9", 245.716, 141.370], ["M9", 245.716, 141.770], ["M9", 245.716, 142.170], ["M9", 245.716, 142.570], ["M9", 245.716, 142.970], ["M9", 245.716, 143.370], ["M9", 245.716, 143.770], ["M9", 245.716, 144.170], ["M9", 245.716, 144.570], ["M9", 245.716, 144.970], ["M9", 245.716, 145.370], ["M9", 245.716, 145.770], ["M9", 245.716, 146.170], ["M9", 245.716, 146.570], ["M9", 245.716, 146.970], ["M9", 245.716, 147.370], ["M9", 245.716, 147.770], ["M9", 245.716, 148.170], ["M9", 245.716, 182.570], ["M9", 245.716, 183.008], ["M9", 245.716, 183.446], ["M9", 245.716, 183.884], ["M9", 245.716, 184.322], ["M9", 245.716, 184.760], ["M9", 245.716, 185.198], ["M9", 245.716, 185.636], ["M9", 245.716, 186.074], ["M9", 245.716, 186.512], ["M9", 245.716, 186.950], ["M9", 285.758, 33.170], ["M9", 285.758, 34.770], ["M9", 285.758, 36.370], ["M9", 285.758, 37.970], ["M9", 285.758, 39.570], ["M9", 285.758, 41.170], ["M9", 285.758, 42.770], ["M9", 285.758, 44.370], ["M9", 285.758, 45.970], ["M9", 285.758, 47.570], ["M9", 285.758, 83.170], ["M9", 285.758, 84.770], ["M9", 285.758, 86.370], ["M9", 285.758, 87.970], ["M9", 285.758, 89.570], ["M9", 285.758, 91.170], ["M9", 285.758, 92.770], ["M9", 285.758, 94.370], ["M9", 285.758, 95.970], ["M9", 285.758, 97.570], ["M9", 285.758, 133.170], ["M9", 285.758, 134.970], ["M9", 285.758, 136.770], ["M9", 285.758, 138.570], ["M9", 285.758, 140.370], ["M9", 285.758, 142.170], ["M9", 285.758, 143.970], ["M9", 285.758, 145.770], ["M9", 285.758, 147.570], ["M9", 285.758, 183.170], ["M9", 285.758, 184.970], ["M9", 285.758, 186.770], ["M9", 285.758, 188.570], ["M9", 285.758, 190.370], ["M9", 285.758, 192.170], ["M9", 285.758, 193.970], ["M9", 285.758, 195.770], ["M9", 285.758, 197.570], ["M9", 297.098, 33.170], ["M9", 297.098, 34.770], ["M9", 297.098, 36.370], ["M9", 297.098, 37.970], ["M9", 297.098, 39.570], ["M9", 297.098, 41.170], ["M9", 297.098, 42.770], ["M9", 297.098, 44.370], ["M9", 297.098, 45.970], ["M9", 297.098, 47.570], ["M9", 297.098, 83.170], ["M9", 297.098, 84.770], ["M9", 297.098, 86.370], ["M9", 297.098, 87.970], ["M9", 297.098, 89.570], ["M9", 297.098, 91.170], ["M9", 297.098, 92.770], ["M9", 297.098, 94.370], ["M9", 297.098, 95.970], ["M9", 297.098, 97.570], ["M9", 297.098, 133.170], ["M9", 297.098, 134.970], ["M9", 297.098, 136.770], ["M9", 297.098, 138.570], ["M9", 297.098, 140.370], ["M9", 297.098, 142.170], ["M9", 297.098, 143.970], ["M9", 297.098, 145.770], ["M9", 297.098, 147.570], ["M9", 297.098, 183.170], ["M9", 297.098, 184.970], ["M9", 297.098, 186.770], ["M9", 297.098, 188.570], ["M9", 297.098, 190.370], ["M9", 297.098, 192.170], ["M9", 297.098, 193.970], ["M9", 297.098, 195.770], ["M9", 297.098, 197.570]]
sources.VSS = [["M9", 10.760, 8.170], ["M9", 10.760, 9.970], ["M9", 10.760, 11.770], ["M9", 10.760, 13.570], ["M9", 10.760, 15.370], ["M9", 10.760, 17.170], ["M9", 10.760, 18.970], ["M9", 10.760, 20.770], ["M9", 10.760, 22.570], ["M9", 10.760, 58.170], ["M9", 10.760, 59.770], ["M9", 10.760, 61.370], ["M9", 10.760, 62.970], ["M9", 10.760, 64.570], ["M9", 10.760, 66.170], ["M9", 10.760, 67.770], ["M9", 10.760, 69.370], ["M9", 10.760, 70.970], ["M9", 10.760, 72.570], ["M9", 10.760, 108.170], ["M9", 10.760, 109.770], ["M9", 10.760, 111.370], ["M9", 10.760, 112.970], ["M9", 10.760, 114.570], ["M9", 10.760, 116.170], ["M9", 10.760, 117.770], ["M9", 10.760, 119.370], ["M9", 10.760, 120.970], ["M9", 10.760, 122.570], ["M9", 10.760, 158.170], ["M9", 10.760, 159.970], ["M9", 10.760, 161.770], ["M9", 10.760, 163.570], ["M9", 10.760, 165.370], ["M9", 10.760, 167.170], ["M9", 10.760, 168.970], ["M9", 10.760, 170.770], ["M9", 10.760, 172.570], ["M9", 21.348, 8.170], ["M9", 21.348, 9.970], ["M9", 21.348, 11.770], ["M9", 21.348, 13.570], ["M9", 21.348, 15.370], ["M9", 21.348, 17.170], ["M9", 21.348, 18.970], ["M9", 21.348, 20.770], ["M9", 21.348, 22.570], ["M9", 21.348, 58.170], ["M9", 21.348, 59.770], ["M9", 21.348, 61.370], ["M9", 21.348, 62.970], ["M9", 21.348, 64.570], ["M9", 21.348, 66.170], ["M9", 21.348, 67.770], ["M9", 21.348, 69.370], ["M9", 21.348, 70.970], ["M9", 21.348, 72.570], ["M9", 21.348, 108.170], ["M9", 21.348, 109.770], ["M9", 21.348, 111.370], ["M9", 21.348, 112.970], ["M9", 21.348, 114.570], ["M9", 21.348, 116.170], ["M9", 21.348, 117.770], ["M9", 21.348, 119.370], ["M9", 21.348, 120.970], ["M9", 21.348, 122.570], ["M9", 21.348, 158.170], ["M9", 21.348, 159.970], ["M9", 21.348, 161.770], ["M9", 21.348, 163.570], ["M9", 21.348, 165.370], ["M9", 21.348, 167.170], ["M9", 21.348, 168.970], ["M9", 21.348, 170.770], ["M9", 21.348, 172.570], ["M9", 61.056, 8.170], ["M9", 61.056, 9.970], ["M9", 61.056, 11.770], ["M9", 61.056, 13.570], ["M9", 61.056, 15.370], ["M9", 61.056, 17.170], ["M9", 61.056, 18.970], ["M9", 61.056, 20.770], ["M9", 61.056, 22.570], ["M9", 61.056, 58.170], ["M9", 61.056, 59.770], ["M9", 61.056, 61.370], ["M9", 61.056, 62.970], ["M9", 61.056, 64.570], ["M9", 61.056, 66.170], ["M9", 61.056, 67.770], ["M9", 61.056, 69.370], ["M9", 61.056, 70.970], ["M9", 61.056, 72.570], ["M9", 61.056, 108.170], ["M9", 61.056, 109.770], ["M9", 61.056, 111.370], ["M9", 61.056, 112.970], ["M9", 61.056, 114.570], ["M9", 61.056, 116.170], ["M9", 61.056, 117.770], ["M9", 61.056, 119.370], ["M9", 61.056, 120.970], ["M9", 61.056, 122.570], ["M9", 61.056, 158.170], ["M9", 61.056, 159.970], ["M9", 61.056, 161.770], ["M9", 61.056, 163.570], ["M9", 61.056, 165.370], ["M9", 61.056, 167.170], ["M9", 61.056, 168.970], ["M9", 61.056, 170.770], ["M9", 61.056, 172.570], ["M9", 67.914, 8.170], ["M9", 67.914, 9.970], ["M9", 67.914, 11.770], ["M9", 67.914, 13.570], ["M9", 67.914, 15.370], ["M9", 67.914, 17.170], ["M9", 67.914, 18.970], ["M9", 67.914, 20.770], ["M9", 67.914, 22.570], ["M9", 67.914, 58.170], ["M9", 67.914, 59.770], ["M9", 67.914, 61.370], ["M9", 67.914, 62.970], ["M9", 67.914, 64.570], ["M9", 67.914, 66.170], ["M9", 67.914, 67.770], ["M9", 67.914, 69.370], ["M9", 67.914, 70.970], ["M9", 67.914, 72.570], ["M9", 67.914, 108.170], ["M9", 67.914, 109.770], ["M9", 67.914, 111.370], ["M9", 67.914, 112.970], ["M9", 67.914, 114.570], ["M9", 67.914, 116.170], ["M9", 67.914, 117.770], ["M9", 67.914, 119.370], ["M9", 67.914, 120.970], ["M9", 67.914, 122.570], ["M9", 67.914, 158.170], ["M9", 67.914, 159.970], ["M9", 67.914, 161.770], ["M9", 67.914, 163.570], ["M9", 67.914, 165.370], ["M9", 67.914, 167.170], ["M9", 67.914, 168.970], ["M9", 67.914, 170.770], ["M9", 67.914, 172.570], ["M9", 74.691, 8.170], ["M9", 74.691, 9.970], ["M9", 74.691, 11.770], ["M9", 74.691, 13.570], ["M9", 74.691, 15.370], ["M9", 74.691, 17.170], ["M9", 74.691, 18.970], ["M9", 74.691, 20.770], ["M9", 74.691, 22.570], ["M9", 74.691, 58.170], ["M9", 74.691, 59.770], ["M9", 74.691, 61.370], ["M9", 74.691, 62.970], ["M9", 74.691, 64.570], ["M9", 74.691, 66.170], ["M9", 74.691, 67.770], ["M9", 74.691, 69.370], ["M9", 74.691, 70.970], ["M9", 74.691, 72.570], ["M9", 74.691, 108.170], ["M9", 74.691, 109.770], ["M9", 74.691, 111.370], ["M9", 74.691, 112.970], ["M9", 74.691, 114.570], ["M9", 74.691, 116.170], ["M9", 74.691, 117.770], ["M9", 74.691, 119.370], ["M9", 74.691, 120.970], ["M9", 74.691, 122.570], ["M9", 74.691, 158.170], ["M9", 74.691, 159.970], ["M9", 74.691, 161.770], ["M9", 74.691, 163.570], ["M9", 74.691, 165.370], ["M9", 74.691, 167.170], ["M9", 74.691, 168.970], ["M9", 74.691, 170.770], ["M9", 74.691, 172.570], ["M9", 118.397, 8.170], ["M9", 118.397, 9.970], ["M9", 118.397, 11.770], ["M9", 118.397, 13.570], ["M9", 118.397, 15.370], ["M9", 118.397, 17.170], ["M9", 118.397, 18.970], ["M9", 118.397, 20.770], ["M9", 118.397, 22.570], ["M9", 118.397, 58.170], ["M9", 118.397, 59.770], ["M9", 118.397, 61.370], ["M9", 118.397, 62.970], ["M9", 118.397, 64.570], ["M9", 118.397, 66.170], ["M9", 118.397, 67.770], ["M9", 118.397, 69.370], ["M9", 118.397, 70.970], ["M9", 118.397, 72.570], ["M9", 118.397, 108.170], ["M9", 118.397, 109.770], ["M9", 118.397, 111.370], ["M9", 118.397, 112.970], ["M9", 118.397, 114.570], ["M9", 118.397, 116.170], ["M9", 118.397, 117.770], ["M9", 118.397, 119.370], ["M9", 118.397, 120.970], ["M9", 118.397, 122.570], ["M9", 118.397, 158.170], ["M9", 118.397, 159.970], ["M9", 118.397, 161.770], ["M9", 118.397, 163.570], ["M9", 118.397, 165.370], ["M9", 118.397, 167.170], ["M9", 118.397, 168.970], ["M9", 118.397, 170.770], ["M9", 118.397, 172.570], ["M9", 171.133, 8.170], ["M9", 171.133, 9.970], ["M9", 171.133, 11.770], ["M9", 171.133, 13.570], ["M9", 171.133, 15.370], ["M9", 171.133, 17.170], ["M9", 171.133, 18.970], ["M9", 171.133, 20.770], ["M9", 171.133, 22.570], ["M9", 171.133, 58.170], ["M9", 171.133, 59.770], ["M9", 171.133, 61.370], ["M9", 171.133, 62.970], ["M9", 171.133, 64.570], ["M9", 171.133, 66.170], ["M9", 171.133, 67.770], ["M9", 171.133, 69.370], ["M9", 171.133, 70.970], ["M9", 171.133, 72.570], ["M9", 171.133, 108.170], ["M9", 171.133, 109.770], ["M9", 171.133, 111.370], ["M9", 171.133, 112.970], ["M9", 171.133, 114.570], ["M9", 171.133, 116.170], ["M9", 171.133, 117.770], ["M9", 171.133, 119.370], ["M9", 171.133, 120.970], ["M9", 171.133, 122.570], ["M9", 171.133, 158.170], ["M9", 171.133, 159.970], ["M9", 171.133, 161.770], ["M9", 171.133, 163.570], ["M9", 171.133, 165.370], ["M9", 171.133, 167.170], ["M9", 171.133, 168.970], ["M9", 171.133, 170.770], ["M9", 171.133, 172.570], ["M9", 214.821, 8.170], ["M9", 214.821, 9.970], ["M9", 214.821, 11.770], ["M9", 214.821, 13.570], ["M9", 214.821, 15.370], ["M9", 214.821, 17.170], ["M9", 214.821, 18.970], ["M9", 214.821, 20.770], ["M9", 214.821, 22.570], ["M9", 214.821, 58.170], ["M9", 214.821, 59.770], ["M9", 214.821, 61.370], ["M9", 214.821, 62.970], ["M9", 214.821, 64.570], ["M9", 214.821, 66.170], ["M9", 214.821, 67.770], ["M9", 214.821, 69.370], ["M9", 214.821, 70.970], ["M9", 214.821, 72.570], ["M9", 214.821, 108.170], ["M9", 214.821, 109.770], ["M9", 214.821, 111.370], ["M9", 214.821, 112.970], ["M9", 214.821, 114.570], ["M9", 214.821, 116.170], ["M9", 214.821, 117.770], ["M9", 214.821, 119.370], ["M9", 214.821, 120.970], ["M9", 214.821, 122.570], ["M9", 214.821, 158.170], ["M9", 214.821, 159.970], ["M9", 214.821, 161.770], ["M9", 214.821, 163.570], ["M9", 214.821, 165.370], ["M9", 214.821, 167.170], ["M9", 214.821, 168.970], ["M9", 214.821, 170.770], ["M9", 214.821, 172.570], ["M9", 221.598, 8.170], ["M9", 221.598, 9.970], ["M9", 221.598, 11.770], ["M9", 221.598, 13.570], ["M9", 221.598, 15.370], ["M9", 221.598, 17.170], ["M9", 221.598, 18.970], ["M9", 221.598, 20.770], ["M9", 221.598, 22.570], ["M9", 221.598, 58.170], ["M9", 221.598, 59.770], ["M9", 221.598, 61.370], ["M9", 221.598, 62.970], ["M9", 221.598, 64.570], ["M9", 221.598, 66.170], ["M9", 221.598, 67.770], ["M9", 221.598, 69.370], ["M9", 221.598, 70.970], ["M9", 221.598, 72.570], ["M9", 221.598, 108.170], ["M9", 221.598, 109.770], ["M9", 221.598, 111.370], ["M9", 221.598, 112.970], ["M9", 221.598, 114.570], ["M9", 221.598, 116.170], ["M9", 221.598, 117.770], ["M9", 221.598, 119.370], ["M9", 221.598, 120.970], ["M9", 221.598, 122.570], ["M9", 221.598, 158.170], ["M9", 221.598, 159.970], ["M9", 221.598, 161.770], ["M9", 221.598, 163.570], ["M9", 221.598, 165.370], ["M9", 221.598, 167.170], ["M9", 221.598, 168.970], ["M9", 221.598, 170.770], ["M9", 221.598, 172.570], ["M9", 261.369, 8.170], ["M9", 261.369, 9.970], ["M9", 261.369, 11.770], ["M9", 261.369, 13.570], ["M9", 261.369, 15.370], ["M9", 261.369, 17.170], ["M9", 261.369, 18.970], ["M9", 261.369, 20.770], ["M9", 261.369, 22.570], ["M9", 261.369, 58.170], ["M9", 261.369, 59.770], ["M9", 261.369, 61.370], ["M9", 261.369, 62.970], ["M9", 261.369, 64.570], ["M9", 261.369, 66.170], ["M9", 261.369, 67.770], ["M9", 261.369, 69.370], ["M9", 261.369, 70.970], ["M9", 261.369, 72.570], ["M9", 261.369, 108.170], ["M9", 261.369, 109.770], ["M9", 261.369, 111.370], ["M9", 261.369, 112.970], ["M9", 261.369, 114.570], ["M9", 261.369, 116.170], ["M9", 261.369, 117.770], ["M9", 261.369, 119.370], ["M9", 261.369, 120.970], ["M9", 261.369, 122.570], ["M9", 261.369, 158.170], ["M9", 261.369, 159.970], ["M9", 261.369, 161.770], ["M9", 261.369, 163.570], ["M9", 261.369, 165.370], ["M9", 261.369, 167.170], ["M9", 261.369, 168.970], ["M9", 261.369, 170.770], ["M9", 261.369, 172.570], ["M9", 268.146, 8.170], ["M9", 268.146, 9.970], ["M9", 268.146, 11.770], ["M9", 268.146, 13.570], ["M9", 268.146, 15.370], ["M9", 268.146, 17.170], ["M9", 268.146, 18.970], ["M9", 268.146, 20.770], ["M9", 268.146, 22.570], ["M9", 268.146, 58.170], ["M9", 268.146, 59.770], ["M9", 268.146, 61.370], ["M9", 268.146, 62.970], ["M9", 268.146, 64.570], ["M9", 268.146, 66.170], ["M9", 268.146, 67.770], ["M9", 268.146, 69.370], ["M9", 268.146, 70.970], ["M9", 268.146, 72.570], ["M9", 268.146, 108.170], ["M9", 268.146, 109.770], ["M9", 268.146, 111.370], ["M9", 268.146, 112.970], ["M9", 268.146, 114.570], ["M9", 268.146, 116.170], ["M9", 268.146, 117.770], ["M9", 268.146, 119.370], ["M9", 268.146, 120.970], ["M9", 268.146, 122.570], ["M9", 268.146, 158.170], ["M9", 268.146, 159.970], ["M9", 268.146, 161.770], ["M9", 268.146, 163.570], ["M9", 268.146, 165.370], ["M9", 268.146, 167.170], ["M9", 268.146, 168.970], ["M9", 268.146, 170.770], ["M9", 268.146, 172.570]]
