# Feed points with both bump grids 25 um east and 0 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 18.548, 33.170], ["M9", 18.548, 34.770], ["M9", 18.548, 36.370], ["M9", 18.548, 37.970], ["M9", 18.548, 39.570], ["M9", 18.548, 41.170], ["M9", 18.548, 42.770], ["M9", 18.548, 44.370], ["M9", 18.548, 45.970], ["M9", 18.548, 47.570], ["M9", 18.548, 83.170], ["M9", 18.548, 84.770], ["M9", 18.548, 86.370], ["M9", 18.548, 87.970], ["M9", 18.548, 89.570], ["M9", 18.548, 91.170], ["M9", 18.548, 92.770], ["M9", 18.548, 94.370], ["M9", 18.548, 95.970], ["M9", 18.548, 97.570], ["M9", 18.548, 133.170], ["M9", 18.548, 134.970], ["M9", 18.548, 136.770], ["M9", 18.548, 138.570], ["M9", 18.548, 140.370], ["M9", 18.548, 142.170], ["M9", 18.548, 143.970], ["M9", 18.548, 145.770], ["M9", 18.548, 147.570], ["M9", 18.548, 183.170], ["M9", 18.548, 184.970], ["M9", 18.548, 186.770], ["M9", 18.548, 188.570], ["M9", 18.548, 190.370], ["M9", 18.548, 192.170], ["M9", 18.548, 193.970], ["M9", 18.548, 195.770], ["M9", 18.548, 197.570], ["M9", 65.114, 33.170], ["M9", 65.114, 34.770], ["M9", 65.114, 36.370], ["M9", 65.114, 37.970], ["M9", 65.114, 39.570], ["M9", 65.114, 41.170], ["M9", 65.114, 42.770], ["M9", 65.114, 44.370], ["M9", 65.114, 45.970], ["M9", 65.114, 47.570], ["M9", 65.114, 83.170], ["M9", 65.114, 84.770], ["M9", 65.114, 86.370], ["M9", 65.114, 87.970], ["M9", 65.114, 89.570], ["M9", 65.114, 91.170], ["M9", 65.114, 92.770], ["M9", 65.114, 94.370], ["M9", 65.114, 95.970], ["M9", 65.114, 97.570], ["M9", 65.114, 133.170], ["M9", 65.114, 134.970], ["M9", 65.114, 136.770], ["M9", 65.114, 138.570], ["M9", 65.114, 140.370], ["M9", 65.114, 142.170], ["M9", 65.114, 143.970], ["M9", 65.114, 145.770], ["M9", 65.114, 147.570], ["M9", 65.114, 183.170], ["M9", 65.114, 184.970], ["M9", 65.114, 186.770], ["M9", 65.114, 188.570], ["M9", 65.114, 190.370], ["M9", 65.114, 192.170], ["M9", 65.114, 193.970], ["M9", 65.114, 195.770], ["M9", 65.114, 197.570], ["M9", 71.891, 33.170], ["M9", 71.891, 34.770], ["M9", 71.891, 36.370], ["M9", 71.891, 37.970], ["M9", 71.891, 39.570], ["M9", 71.891, 41.170], ["M9", 71.891, 42.770], ["M9", 71.891, 44.370], ["M9", 71.891, 45.970], ["M9", 71.891, 47.570], ["M9", 71.891, 83.170], ["M9", 71.891, 84.770], ["M9", 71.891, 86.370], ["M9", 71.891, 87.970], ["M9", 71.891, 89.570], ["M9", 71.891, 91.170], ["M9", 71.891, 92.770], ["M9", 71.891, 94.370], ["M9", 71.891, 95.970], ["M9", 71.891, 97.570], ["M9", 71.891, 133.170], ["M9", 71.891, 134.970], ["M9", 71.891, 136.770], ["M9", 71.891, 138.570], ["M9", 71.891, 140.370], ["M9", 71.891, 142.170], ["M9", 71.891, 143.970], ["M9", 71.891, 145.770], ["M9", 71.891, 147.570], ["M9", 71.891, 183.170], ["M9", 71.891, 184.970], ["M9", 71.891, 186.770], ["M9", 71.891, 188.570], ["M9", 71.891, 190.370], ["M9", 71.891, 192.170], ["M9", 71.891, 193.970], ["M9", 71.891, 195.770], ["M9", 71.891, 197.570], ["M9", 115.597, 33.170], ["M9", 115.597, 34.770], ["M9", 115.597, 36.370], ["M9", 115.597, 37.970], ["M9", 115.597, 39.570], ["M9", 115.597, 41.170], ["M9", 115.597, 42.770], ["M9", 115.597, 44.370], ["M9", 115.597, 45.970], ["M9", 115.597, 47.570], ["M9", 115.597, 83.170], ["M9", 115.597, 84.770], ["M9", 115.597, 86.370], ["M9", 115.597, 87.970], ["M9", 115.597, 89.570], ["M9", 115.597, 91.170], ["M9", 115.597, 92.770], ["M9", 115.597, 94.370], ["M9", 115.597, 95.970], ["M9", 115.597, 97.570], ["M9", 115.597, 133.170], ["M9", 115.597, 134.970], ["M9", 115.597, 136.770], ["M9", 115.597, 138.570], ["M9", 115.597, 140.370], ["M9", 115.597, 142.170], ["M9", 115.597, 143.970], ["M9", 115.597, 145.770], ["M9", 115.597, 147.570], ["M9", 115.597, 183.170], ["M9", 115.597, 184.970], ["M9", 115.597, 186.770], ["M9", 115.597, 188.570], ["M9", 115.597, 190.370], ["M9", 115.597, 192.170], ["M9", 115.597, 193.970], ["M9", 115.597, 195.770], ["M9", 115.597, 197.570], ["M9", 168.333, 33.170], ["M9", 168.333, 34.770], ["M9", 168.333, 36.370], ["M9", 168.333, 37.970], ["M9", 168.333, 39.570], ["M9", 168.333, 41.170], ["M9", 168.333, 42.770], ["M9", 168.333, 44.370], ["M9", 168.333, 45.970], ["M9", 168.333, 47.570], ["M9", 168.333, 83.170], ["M9", 168.333, 84.770], ["M9", 168.333, 86.370], ["M9", 168.333, 87.970], ["M9", 168.333, 89.570], ["M9", 168.333, 91.170], ["M9", 168.333, 92.770], ["M9", 168.333, 94.370], ["M9", 168.333, 95.970], ["M9", 168.333, 97.570], ["M9", 168.333, 133.170], ["M9", 168.333, 134.970], ["M9", 168.333, 136.770], ["M9", 168.333, 138.570], ["M9", 168.333, 140.370], ["M9", 168.333, 142.170], ["M9", 168.333, 143.970], ["M9", 168.333, 145.770], ["M9", 168.333, 147.570], ["M9", 168.333, 183.170], ["M9", 168.333, 184.970], ["M9", 168.333, 186.770], ["M9", 168.333, 188.570], ["M9", 168.333, 190.370], ["M9", 168.333, 192.170], ["M9", 168.333, 193.970], ["M9", 168.333, 195.770], ["M9", 168.333, 197.570], ["M9", 212.021, 33.170], ["M9", 212.021, 34.770], ["M9", 212.021, 36.370], ["M9", 212.021, 37.970], ["M9", 212.021, 39.570], ["M9", 212.021, 41.170], ["M9", 212.021, 42.770], ["M9", 212.021, 44.370], ["M9", 212.021, 45.970], ["M9", 212.021, 47.570], ["M9", 212.021, 83.170], ["M9", 212.021, 84.770], ["M9", 212.021, 86.370], ["M9", 212.021, 87.970], ["M9", 212.021, 89.570], ["M9", 212.021, 91.170], ["M9", 212.021, 92.770], ["M9", 212.021, 94.370], ["M9", 212.021, 95.970], ["M9", 212.021, 97.570], ["M9", 212.021, 133.170], ["M9", 212.021, 134.970], ["M9", 212.021, 136.770], ["M9", 212.021, 138.570], ["M9", 212.021, 140.370], ["M9", 212.021, 142.170], ["M9", 212.021, 143.970], ["M9", 212.021, 145.770], ["M9", 212.021, 147.570], ["M9", 212.021, 183.170], ["M9", 212.021, 184.970], ["M9", 212.021, 186.770], ["M9", 212.021, 188.570], ["M9", 212.021, 190.370], ["M9", 212.021, 192.170], ["M9", 212.021, 193.970], ["M9", 212.021, 195.770], ["M9", 212.021, 197.570], ["M9", 218.798, 33.170], ["M9", 218.798, 34.770], ["M9", 218.798, 36.370], ["M9", 218.798, 37.970], ["M9", 218.798, 39.570], ["M9", 218.798, 41.170], ["M9", 218.798, 42.770], ["M9", 218.798, 44.370], ["M9", 218.798, 45.970], ["M9", 218.798, 47.570], ["M9", 218.798, 83.170], ["M9", 218.798, 84.770], ["M9", 218.798, 86.370], ["M9", 218.798, 87.970], ["M9", 218.798, 89.570], ["M9", 218.798, 91.170], ["M9", 218.798, 92.770], ["M9", 218.798, 94.370], ["M9", 218.798, 95.970], ["M9", 218.798, 97.570], ["M9", 218.798, 133.170], ["M9", 218.798, 134.970], ["M9", 218.798, 136.770], ["M9", 218.798, 138.570], ["M9", 218.798, 140.370], ["M9", 218.798, 142.170], ["M9", 218.798, 143.970], ["M9", 218.798, 145.770], ["M9", 218.798, 147.570], ["M9", 218.798, 183.170], ["M9", 218.798, 184.970], ["M9", 218.798, 186.770], ["M9", 218.798, 188.570], ["M9", 218.798, 190.370], ["M9", 218.798, 192.170], ["M9", 218.798, 193.970], ["M9", 218.798, 195.770], ["M9", 218.798, 197.570], ["M9", 265.346, 33.170], ["M9", 265.346, 34.770], ["M9", 265.346, 36.370], ["M9", 265.346, 37.970], ["M9", 265.346, 39.570], ["M9", 265.346, 41.170], ["M9", 265.346, 42.770], ["M9", 265.346, 44.370], ["M9", 265.346, 45.970], ["M9", 265.346, 47.570], ["M9", 265.346, 83.170], ["M9", 265.346, 84.770], ["M9", 265.346, 86.370], ["M9", 265.346, 87.970], ["M9", 265.346, 89.570], ["M9", 265.346, 91.170], ["M9", 265.346, 92.770], ["M9", 265.346, 94.370], ["M9", 265.346, 95.970], ["M9", 265.346, 97.570], ["M9", 265.346, 133.170], ["M9", 265.346, 134.970], ["M9", 265.346, 136.770], ["M9", 265.346, 138.570], ["M9", 265.346, 140.370], ["M9", 265.346, 142.170], ["M9", 265.346, 143.970], ["M9", 265.346, 145.770], ["M9", 265.346, 147.570], ["M9", 265.346, 183.170], ["M9", 265.346, 184.970], ["M9", 265.346, 186.770], ["M9", 265.346, 188.570], ["M9", 265.346, 190.370], ["M9", 265.346, 192.170], ["M9", 265.346, 193.970], ["M9", 265.346, 195.770], ["M9", 265.346, 197.570], ["M9", 272.204, 33.170], ["M9", 272.204, 34.770], ["M9", 272.204, 36.370], ["M9", 272.204, 37.970], ["M9", 272.204, 39.570], ["M9", 272.204, 41.170], ["M9", 272.204, 42.770], ["M9", 272.204, 44.370], ["M9", 272.204, 45.970], ["M9", 272.204, 47.570], ["M9", 272.204, 83.170], ["M9", 272.204, 84.770], ["M9", 272.204, 86.370], ["M9", 272.204, 87.970], ["M9", 272.204, 89.570], ["M9", 272.204, 91.170], ["M9", 272.204, 92.770], ["M9", 272.204, 94.370], ["M9", 272.204, 95.970], ["M9", 272.204, 97.570], ["M9", 272.204, 133.170], ["M9", 272.204, 134.970], ["M9", 272.204, 136.770], ["M9", 272.204, 138.570], ["M9", 272.204, 140.370], ["M9", 272.204, 142.170], ["M9", 272.204, 143.970], ["M9", 272.204, 145.770], ["M9", 272.204, 147.570], ["M9", 272.204, 183.170], ["M9", 272.204, 184.970], ["M9", 272.204, 186.770], ["M9", 272.204, 188.570], ["M9", 272.204, 190.370], ["M9", 272.204, 192.170], ["M9", 272.204, 193.970], ["M9", 272.204, 195.770], ["M9", 272.204, 197.570]]
sources.VSS = [["M9", 34.902, 8.170], ["M9", 34.902, 9.970], ["M9", 34.902, 11.770], ["M9", 34.902, 13.570], ["M9", 34.902, 15.370], ["M9", 34.902, 17.170], ["M9", 34.902, 18.970], ["M9", 34.902, 20.770], ["M9", 34.902, 22.570], ["M9", 34.902, 58.170], ["M9", 34.902, 59.770], ["M9", 34.902, 61.370], ["M9", 34.902, 62.970], ["M9", 34.902, 64.570], ["M9", 34.902, 66.170], ["M9", 34.902, 67.770], ["M9", 34.902, 69.370], ["M9", 34.902, 70.970], ["M9", 34.902, 72.570], ["M9", 34.902, 108.170], ["M9", 34.902, 109.770], ["M9", 34.902, 111.370], ["M9", 34.902, 112.970], ["M9", 34.902, 114.570], ["M9", 34.902, 116.170], ["M9", 34.902, 117.770], ["M9", 34.902, 119.370], ["M9", 34.902, 120.970], ["M9", 34.902, 122.570], ["M9", 34.902, 158.170], ["M9", 34.902, 159.970], ["M9", 34.902, 161.770], ["M9", 34.902, 163.570], ["M9", 34.902, 165.370], ["M9", 34.902, 167.170], ["M9", 34.902, 168.970], ["M9", 34.902, 170.770], ["M9", 34.902, 172.570], ["M9", 41.202, 8.170], ["M9", 41.202, 9.970], ["M9", 41.202, 11.770], ["M9", 41.202, 13.570], ["M9", 41.202, 15.370], ["M9", 41.202, 17.170], ["M9", 41.202, 18.970], ["M9", 41.202, 20.770], ["M9", 41.202, 22.570], ["M9", 41.202, 58.170], ["M9", 41.202, 59.770], ["M9", 41.202, 61.370], ["M9", 41.202, 62.970], ["M9", 41.202, 64.570], ["M9", 41.202, 66.170], ["M9", 41.202, 67.770], ["M9", 41.202, 69.370], ["M9", 41.202, 70.970], ["M9", 41.202, 72.570], ["M9", 41.202, 108.170], ["M9", 41.202, 109.770], ["M9", 41.202, 111.370], ["M9", 41.202, 112.970], ["M9", 41.202, 114.570], ["M9", 41.202, 116.170], ["M9", 41.202, 117.770], ["M9", 41.202, 119.370], ["M9", 41.202, 120.970], ["M9", 41.202, 122.570], ["M9", 41.202, 158.170], ["M9", 41.202, 159.970], ["M9", 41.202, 161.770], ["M9", 41.202, 163.570], ["M9", 41.202, 165.370], ["M9", 41.202, 167.170], ["M9", 41.202, 168.970], ["M9", 41.202, 170.770], ["M9", 41.202, 172.570], ["M9", 47.502, 8.170], ["M9", 47.502, 9.970], ["M9", 47.502, 11.770], ["M9", 47.502, 13.570], ["M9", 47.502, 15.370], ["M9", 47.502, 17.170], ["M9", 47.502, 18.970], ["M9", 47.502, 20.770], ["M9", 47.502, 22.570], ["M9", 47.502, 58.170], ["M9", 47.502, 59.770], ["M9", 47.502, 61.370], ["M9", 47.502, 62.970], ["M9", 47.502, 64.570], ["M9", 47.502, 66.170], ["M9", 47.502, 67.770], ["M9", 47.502, 69.370], ["M9", 47.502, 70.970], ["M9", 47.502, 72.570], ["M9", 47.502, 108.170], ["M9", 47.502, 109.770], ["M9", 47.502, 111.370], ["M9", 47.502, 112.970], ["M9", 47.502, 114.570], ["M9", 47.502, 116.170], ["M9", 47.502, 117.770], ["M9", 47.502, 119.370], ["M9", 47.502, 120.970], ["M9", 47.502, 122.570], ["M9", 47.502, 158.170], ["M9", 47.502, 159.970], ["M9", 47.502, 161.770], ["M9", 47.502, 163.570], ["M9", 47.502, 165.370], ["M9", 47.502, 167.170], ["M9", 47.502, 168.970], ["M9", 47.502, 170.770], ["M9", 47.502, 172.570], ["M9", 87.759, 8.170], ["M9", 87.759, 9.970], ["M9", 87.759, 11.770], ["M9", 87.759, 13.570], ["M9", 87.759, 15.370], ["M9", 87.759, 17.170], ["M9", 87.759, 18.970], ["M9", 87.759, 20.770], ["M9", 87.759, 22.570], ["M9", 87.759, 58.170], ["M9", 87.759, 59.770], ["M9", 87.759, 61.370], ["M9", 87.759, 62.970], ["M9", 87.759, 64.570], ["M9", 87.759, 66.170], ["M9", 87.759, 67.770], ["M9", 87.759, 69.370], ["M9", 87.759, 70.970], ["M9", 87.759, 72.570], ["M9", 87.759, 108.170], ["M9", 87.759, 109.770], ["M9", 87.759, 111.370], ["M9", 87.759, 112.970], ["M9", 87.759, 114.570], ["M9", 87.759, 116.170], ["M9", 87.759, 117.770], ["M9", 87.759, 119.370], ["M9", 87.759, 120.970], ["M9", 87.759, 122.570], ["M9", 87.759, 158.170], ["M9", 87.759, 159.970], ["M9", 87.759, 161.770], ["M9", 87.759, 163.570], ["M9", 87.759, 165.370], ["M9", 87.759, 167.170], ["M9", 87.759, 168.970], ["M9", 87.759, 170.770], ["M9", 87.759, 172.570], ["M9", 94.050, 8.170], ["M9", 94.050, 9.970], ["M9", 94.050, 11.770], ["M9", 94.050, 13.570], ["M9", 94.050, 15.370], ["M9", 94.050, 17.170], ["M9", 94.050, 18.970], ["M9", 94.050, 20.770], ["M9", 94.050, 22.570], ["M9", 94.050, 58.170], ["M9", 94.050, 59.770], ["M9", 94.050, 61.370], ["M9", 94.050, 62.970], ["M9", 94.050, 64.570], ["M9", 94.050, 66.170], ["M9", 94.050, 67.770], ["M9", 94.050, 69.370], ["M9", 94.050, 70.970], ["M9", 94.050, 72.570], ["M9", 94.050, 108.170], ["M9", 94.050, 109.770], ["M9", 94.050, 111.370], ["M9", 94.050, 112.970], ["M9", 94.050, 114.570], ["M9", 94.050, 116.170], ["M9", 94.050, 117.770], ["M9", 94.050, 119.370], ["M9", 94.050, 120.970], ["M9", 94.050, 122.570], ["M9", 94.050, 158.170], ["M9", 94.050, 159.970], ["M9", 94.050, 161.770], ["M9", 94.050, 163.570], ["M9", 94.050, 165.370], ["M9", 94.050, 167.170], ["M9", 94.050, 168.970], ["M9", 94.050, 170.770], ["M9", 94.050, 172.570], ["M9", 140.792, 8.170], ["M9", 140.792, 9.970], ["M9", 140.792, 11.770], ["M9", 140.792, 13.570], ["M9", 140.792, 15.370], ["M9", 140.792, 17.170], ["M9", 140.792, 18.970], ["M9", 140.792, 20.770], ["M9", 140.792, 22.570], ["M9", 140.792, 58.170], ["M9", 140.792, 59.770], ["M9", 140.792, 61.370], ["M9", 140.792, 62.970], ["M9", 140.792, 64.570], ["M9", 140.792, 66.170], ["M9", 140.792, 67.770], ["M9", 140.792, 69.370], ["M9", 140.792, 70.970], ["M9", 140.792, 72.570], ["M9", 140.792, 108.170], ["M9", 140.792, 109.770], ["M9", 140.792, 111.370], ["M9", 140.792, 112.970], ["M9", 140.792, 114.570], ["M9", 140.792, 116.170], ["M9", 140.792, 117.770], ["M9", 140.792, 119.370], ["M9", 140.792, 120.970], ["M9", 140.792, 122.570], ["M9", 140.792, 158.170], ["M9", 140.792, 159.970], ["M9", 140.792, 161.770], ["M9", 140.792, 163.570], ["M9", 140.792, 165.370], ["M9", 140.792, 167.170], ["M9", 140.792, 168.970], ["M9", 140.792, 170.770], ["M9", 140.792, 172.570], ["M9", 147.592, 8.170], ["M9", 147.592, 9.970], ["M9", 147.592, 11.770], ["M9", 147.592, 13.570], ["M9", 147.592, 15.370], ["M9", 147.592, 17.170], ["M9", 147.592, 18.970], ["M9", 147.592, 20.770], ["M9", 147.592, 22.570], ["M9", 147.592, 58.170], ["M9", 147.592, 59.770], ["M9", 147.592, 61.370], ["M9", 147.592, 62.970], ["M9", 147.592, 64.570], ["M9", 147.592, 66.170], ["M9", 147.592, 67.770], ["M9", 147.592, 69.370], ["M9", 147.592, 70.970], ["M9", 147.592, 72.570], ["M9", 147.592, 108.170], ["M9", 147.592, 109.770], ["M9", 147.592, 111.370], ["M9", 147.592, 112.970], ["M9", 147.592, 114.570], ["M9", 147.592, 116.170], ["M9", 147.592, 117.770], ["M9", 147.592, 119.370], ["M9", 147.592, 120.970], ["M9", 147.592, 122.570], ["M9", 147.592, 158.170], ["M9", 147.592, 159.970], ["M9", 147.592, 161.770], ["M9", 147.592, 163.570], ["M9", 147.592, 165.370], ["M9", 147.592, 167.170], ["M9", 147.592, 168.970], ["M9", 147.592, 170.770], ["M9", 147.592, 172.570], ["M9", 188.685, 8.170], ["M9", 188.685, 9.970], ["M9", 188.685, 11.770], ["M9", 188.685, 13.570], ["M9", 188.685, 15.370], ["M9", 188.685, 17.170], ["M9", 188.685, 18.970], ["M9", 188.685, 20.770], ["M9", 188.685, 22.570], ["M9", 188.685, 58.170], ["M9", 188.685, 59.770], ["M9", 188.685, 61.370], ["M9", 188.685, 62.970], ["M9", 188.685, 64.570], ["M9", 188.685, 66.170], ["M9", 188.685, 67.770], ["M9", 188.685, 69.370], ["M9", 188.685, 70.970], ["M9", 188.685, 72.570], ["M9", 188.685, 108.170], ["M9", 188.685, 109.770], ["M9", 188.685, 111.370], ["M9", 188.685, 112.970], ["M9", 188.685, 114.570], ["M9", 188.685, 116.170], ["M9", 188.685, 117.770], ["M9", 188.685, 119.370], ["M9", 188.685, 120.970], ["M9", 188.685, 122.570], ["M9", 188.685, 158.170], ["M9", 188.685, 159.970], ["M9", 188.685, 161.770], ["M9", 188.685, 163.570], ["M9", 188.685, 165.370], ["M9", 188.685, 167.170], ["M9", 188.685, 168.970], ["M9", 188.685, 170.770], ["M9", 188.685, 172.570], ["M9", 195.462, 8.170], ["M9", 195.462, 9.970], ["M9", 195.462, 11.770], ["M9", 195.462, 13.570], ["M9", 195.462, 15.370], ["M9", 195.462, 17.170], ["M9", 195.462, 18.970], ["M9", 195.462, 20.770], ["M9", 195.462, 22.570], ["M9", 195.462, 58.170], ["M9", 195.462, 59.770], ["M9", 195.462, 61.370], ["M9", 195.462, 62.970], ["M9", 195.462, 64.570], ["M9", 195.462, 66.170], ["M9", 195.462, 67.770], ["M9", 195.462, 69.370], ["M9", 195.462, 70.970], ["M9", 195.462, 72.570], ["M9", 195.462, 108.170], ["M9", 195.462, 109.770], ["M9", 195.462, 111.370], ["M9", 195.462, 112.970], ["M9", 195.462, 114.570], ["M9", 195.462, 116.170], ["M9", 195.462, 117.770], ["M9", 195.462, 119.370], ["M9", 195.462, 120.970], ["M9", 195.462, 122.570], ["M9", 195.462, 158.170], ["M9", 195.462, 159.970], ["M9", 195.462, 161.770], ["M9", 195.462, 163.570], ["M9", 195.462, 165.370], ["M9", 195.462, 167.170], ["M9", 195.462, 168.970], ["M9", 195.462, 170.770], ["M9", 195.462, 172.570], ["M9", 235.233, 8.170], ["M9", 235.233, 9.970], ["M9", 235.233, 11.770], ["M9", 235.233, 13.570], ["M9", 235.233, 15.370], ["M9", 235.233, 17.170], ["M9", 235.233, 18.970], ["M9", 235.233, 20.770], ["M9", 235.233, 22.570], ["M9", 235.233, 58.170], ["M9", 235.233, 59.770], ["M9", 235.233, 61.370], ["M9", 235.233, 62.970], ["M9", 235.233, 64.570], ["M9", 235.233, 66.170], ["M9", 235.233, 67.770], ["M9", 235.233, 69.370], ["M9", 235.233, 70.970], ["M9", 235.233, 72.570], ["M9", 235.233, 108.170], ["M9", 235.233, 109.770], ["M9", 235.233, 111.370], ["M9", 235.233, 112.970], ["M9", 235.233, 114.570], ["M9", 235.233, 116.170], ["M9", 235.233, 117.770], ["M9", 235.233, 119.370], ["M9", 235.233, 120.970], ["M9", 235.233, 122.570], ["M9", 235.233, 158.170], ["M9", 235.233, 159.970], ["M9", 235.233, 161.770], ["M9", 235.233, 163.570], ["M9", 235.233, 165.370], ["M9", 235.233, 167.170], ["M9", 235.233, 168.970], ["M9", 235.233, 170.770], ["M9", 235.233, 172.570], ["M9", 242.010, 8.170], ["M9", 242.010, 9.970], ["M9", 242.010, 11.770], ["M9", 242.010, 13.570], ["M9", 242.010, 15.370], ["M9", 242.010, 17.170], ["M9", 242.010, 18.970], ["M9", 242.010, 20.770], ["M9", 242.010, 22.570], ["M9", 242.010, 58.170], ["M9", 242.010, 59.770], ["M9", 242.010, 61.370], ["M9", 242.010, 62.970], ["M9", 242.010, 64.570], ["M9", 242.010, 66.170], ["M9", 242.010, 67.770], ["M9", 242.010, 69.370], ["M9", 242.010, 70.970], ["M9", 242.010, 72.570], ["M9", 242.010, 108.170], ["M9", 242.010, 109.770], ["M9", 242.010, 111.370], ["M9", 242.010, 112.970], ["M9", 242.010, 114.570], ["M9", 242.010, 116.170], ["M9", 242.010, 117.770], ["M9", 242.010, 119.370], ["M9", 242.010, 120.970], ["M9", 242.010, 122.570], ["M9", 242.010, 158.170], ["M9", 242.010, 159.970], ["M9", 242.010, 161.770], ["M9", 242.010, 163.570], ["M9", 242.010, 165.370], ["M9", 242.010, 167.170], ["M9", 242.010, 168.970], ["M9", 242.010, 170.770], ["M9", 242.010, 172.570], ["M9", 248.301, 8.170], ["M9", 248.301, 9.970], ["M9", 248.301, 11.770], ["M9", 248.301, 13.570], ["M9", 248.301, 15.370], ["M9", 248.301, 17.170], ["M9", 248.301, 18.970], ["M9", 248.301, 20.770], ["M9", 248.301, 22.570], ["M9", 248.301, 58.170], ["M9", 248.301, 59.770], ["M9", 248.301, 61.370], ["M9", 248.301, 62.970], ["M9", 248.301, 64.570], ["M9", 248.301, 66.170], ["M9", 248.301, 67.770], ["M9", 248.301, 69.370], ["M9", 248.301, 70.970], ["M9", 248.301, 72.570], ["M9", 248.301, 108.170], ["M9", 248.301, 109.770], ["M9", 248.301, 111.370], ["M9", 248.301, 112.970], ["M9", 248.301, 114.570], ["M9", 248.301, 116.170], ["M9", 248.301, 117.770], ["M9", 248.301, 119.370], ["M9", 248.301, 120.970], ["M9", 248.301, 122.570], ["M9", 248.301, 158.170], ["M9", 248.301, 159.970], ["M9", 248.301, 161.770], ["M9", 248.301, 163.570], ["M9", 248.301, 165.370], ["M9", 248.301, 167.170], ["M9", 248.301, 168.970], ["M9", 248.301, 170.770], ["M9", 248.301, 172.570], ["M9", 288.558, 8.170], ["M9", 288.558, 9.970], ["M9", 288.558, 11.770], ["M9", 288.558, 13.570], ["M9", 288.558, 15.370], ["M9", 288.558, 17.170], ["M9", 288.558, 18.970], ["M9", 288.558, 20.770], ["M9", 288.558, 22.570], ["M9", 288.558, 58.170], ["M9", 288.558, 59.770], ["M9", 288.558, 61.370], ["M9", 288.558, 62.970], ["M9", 288.558, 64.570], ["M9", 288.558, 66.170], ["M9", 288.558, 67.770], ["M9", 288.558, 69.370], ["M9", 288.558, 70.970], ["M9", 288.558, 72.570], ["M9", 288.558, 108.170], ["M9", 288.558, 109.770], ["M9", 288.558, 111.370], ["M9", 288.558, 112.970], ["M9", 288.558, 114.570], ["M9", 288.558, 116.170], ["M9", 288.558, 117.770], ["M9", 288.558, 119.370], ["M9", 288.558, 120.970], ["M9", 288.558, 122.570], ["M9", 288.558, 158.170], ["M9", 288.558, 159.970], ["M9", 288.558, 161.770], ["M9", 288.558, 163.570], ["M9", 288.558, 165.370], ["M9", 288.558, 167.170], ["M9", 288.558, 168.970], ["M9", 288.558, 170.770], ["M9", 288.558, 172.570]]
