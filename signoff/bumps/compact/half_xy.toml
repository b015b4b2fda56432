# Feed points with both bump grids 25 um east and 25 um north of the centred pattern
# Written by make ir-sources (flow/ir_sources.py) from the final DEF
[power]
sources.VDD = [["M9", 18.548, 8.170], ["M9", 18.548, 9.970], ["M9", 18.548, 11.770], ["M9", 18.548, 13.570], ["M9", 18.548, 15.370], ["M9", 18.548, 17.170], ["M9", 18.548, 18.970], ["M9", 18.548, 20.770], ["M9", 18.548, 22.570], ["M9", 18.548, 58.170], ["M9", 18.548, 59.770], ["M9", 18.548, 61.370], ["M9", 18.548, 62.970], ["M9", 18.548, 64.570], ["M9", 18.548, 66.170], ["M9", 18.548, 67.770], ["M9", 18.548, 69.370], ["M9", 18.548, 70.970], ["M9", 18.548, 72.570], ["M9", 18.548, 108.170], ["M9", 18.548, 109.770], ["M9", 18.548, 111.370], ["M9", 18.548, 112.970], ["M9", 18.548, 114.570], ["M9", 18.548, 116.170], ["M9", 18.548, 117.770], ["M9", 18.548, 119.370], ["M9", 18.548, 120.970], ["M9", 18.548, 122.570], ["M9", 18.548, 158.170], ["M9", 18.548, 159.970], ["M9", 18.548, 161.770], ["M9", 18.548, 163.570], ["M9", 18.548, 165.370], ["M9", 18.548, 167.170], ["M9", 18.548, 168.970], ["M9", 18.548, 170.770], ["M9", 18.548, 172.570], ["M9", 65.114, 8.170], ["M9", 65.114, 9.970], ["M9", 65.114, 11.770], ["M9", 65.114, 13.570], ["M9", 65.114, 15.370], ["M9", 65.114, 17.170], ["M9", 65.114, 18.970], ["M9", 65.114, 20.770], ["M9", 65.114, 22.570], ["M9", 65.114, 58.170], ["M9", 65.114, 59.770], ["M9", 65.114, 61.370], ["M9", 65.114, 62.970], ["M9", 65.114, 64.570], ["M9", 65.114, 66.170], ["M9", 65.114, 67.770], ["M9", 65.114, 69.370], ["M9", 65.114, 70.970], ["M9", 65.114, 72.570], ["M9", 65.114, 108.170], ["M9", 65.114, 109.770], ["M9", 65.114, 111.370], ["M9", 65.114, 112.970], ["M9", 65.114, 114.570], ["M9", 65.114, 116.170], ["M9", 65.114, 117.770], ["M9", 65.114, 119.370], ["M9", 65.114, 120.970], ["M9", 65.114, 122.570], ["M9", 65.114, 158.170], ["M9", 65.114, 159.970], ["M9", 65.114, 161.770], ["M9", 65.114, 163.570], ["M9", 65.114, 165.370], ["M9", 65.114, 167.170], ["M9", 65.114, 168.970], ["M9", 65.114, 170.770], ["M9", 65.114, 172.570], ["M9", 71.891, 8.170], ["M9", 71.891, 9.970], ["M9", 71.891, 11.770], ["M9", 71.891, 13.570], ["M9", 71.891, 15.370], ["M9", 71.891, 17.170], ["M9", 71.891, 18.970], ["M9", 71.891, 20.770], ["M9", 71.891, 22.570], ["M9", 71.891, 58.170], ["M9", 71.891, 59.770], ["M9", 71.891, 61.370], ["M9", 71.891, 62.970], ["M9", 71.891, 64.570], ["M9", 71.891, 66.170], ["M9", 71.891, 67.770], ["M9", 71.891, 69.370], ["M9", 71.891, 70.970], ["M9", 71.891, 72.570], ["M9", 71.891, 108.170], ["M9", 71.891, 109.770], ["M9", 71.891, 111.370], ["M9", 71.891, 112.970], ["M9", 71.891, 114.570], ["M9", 71.891, 116.170], ["M9", 71.891, 117.770], ["M9", 71.891, 119.370], ["M9", 71.891, 120.970], ["M9", 71.891, 122.570], ["M9", 71.891, 158.170], ["M9", 71.891, 159.970], ["M9", 71.891, 161.770], ["M9", 71.891, 163.570], ["M9", 71.891, 165.370], ["M9", 71.891, 167.170], ["M9", 71.891, 168.970], ["M9", 71.891, 170.770], ["M9", 71.891, 172.570], ["M9", 115.597, 8.170], ["M9", 115.597, 9.970], ["M9", 115.597, 11.770], ["M9", 115.597, 13.570], ["M9", 115.597, 15.370], ["M9", 115.597, 17.170], ["M9", 115.597, 18.970], ["M9", 115.597, 20.770], ["M9", 115.597, 22.570], ["M9", 115.597, 58.170], ["M9", 115.597, 59.770], ["M9", 115.597, 61.370], ["M9", 115.597, 62.970], ["M9", 115.597, 64.570], ["M9", 115.597, 66.170], ["M9", 115.597, 67.770], ["M9", 115.597, 69.370], ["M9", 115.597, 70.970], ["M9", 115.597, 72.570], ["M9", 115.597, 108.170], ["M9", 115.597, 109.770], ["M9", 115.597, 111.370], ["M9", 115.597, 112.970], ["M9", 115.597, 114.570], ["M9", 115.597, 116.170], ["M9", 115.597, 117.770], ["M9", 115.597, 119.370], ["M9", 115.597, 120.970], ["M9", 115.597, 122.570], ["M9", 115.597, 158.170], ["M9", 115.597, 159.970], ["M9", 115.597, 161.770], ["M9", 115.597, 163.570], ["M9", 115.597, 165.370], ["M9", 115.597, 167.170], ["M9", 115.597, 168.970], ["M9", 115.597, 170.770], ["M9", 115.597, 172.570], ["M9", 168.333, 8.170], ["M9", 168.333, 9.970], ["M9", 168.333, 11.770], ["M9", 168.333, 13.570], ["M9", 168.333, 15.370], ["M9", 168.333, 17.170], ["M9", 168.333, 18.970], ["M9", 168.333, 20.770], ["M9", 168.333, 22.570], ["M9", 168.333, 58.170], ["M9", 168.333, 59.770], ["M9", 168.333, 61.370], ["M9", 168.333, 62.970], ["M9", 168.333, 64.570], ["M9", 168.333, 66.170], ["M9", 168.333, 67.770], ["M9", 168.333, 69.370], ["M9", 168.333, 70.970], ["M9", 168.333, 72.570], ["M9", 168.333, 108.170], ["M9", 168.333, 109.770], ["M9", 168.333, 111.370], ["M9", 168.333, 112.970], ["M9", 168.333, 114.570], ["M9", 168.333, 116.170], ["M9", 168.333, 117.770], ["M9", 168.333, 119.370], ["M9", 168.333, 120.970], ["M9", 168.333, 122.570], ["M9", 168.333, 158.170], ["M9", 168.333, 159.970], ["M9", 168.333, 161.770], ["M9", 168.333, 163.570], ["M9", 168.333, 165.370], ["M9", 168.333, 167.170], ["M9", 168.333, 168.970], ["M9", 168.333, 170.770], ["M9", 168.333, 172.570], ["M9", 212.021, 8.170], ["M9", 212.021, 9.970], ["M9", 212.021, 11.770], ["M9", 212.021, 13.570], ["M9", 212.021, 15.370], ["M9", 212.021, 17.170], ["M9", 212.021, 18.970], ["M9", 212.021, 20.770], ["M9", 212.021, 22.570], ["M9", 212.021, 58.170], ["M9", 212.021, 59.770], ["M9", 212.021, 61.370], ["M9", 212.021, 62.970], ["M9", 212.021, 64.570], ["M9", 212.021, 66.170], ["M9", 212.021, 67.770], ["M9", 212.021, 69.370], ["M9", 212.021, 70.970], ["M9", 212.021, 72.570], ["M9", 212.021, 108.170], ["M9", 212.021, 109.770], ["M9", 212.021, 111.370], ["M9", 212.021, 112.970], ["M9", 212.021, 114.570], ["M9", 212.021, 116.170], ["M9", 212.021, 117.770], ["M9", 212.021, 119.370], ["M9", 212.021, 120.970], ["M9", 212.021, 122.570], ["M9", 212.021, 158.170], ["M9", 212.021, 159.970], ["M9", 212.021, 161.770], ["M9", 212.021, 163.570], ["M9", 212.021, 165.370], ["M9", 212.021, 167.170], ["M9", 212.021, 168.970], ["M9", 212.021, 170.770], ["M9", 212.021, 172.570], ["M9", 218.798, 8.170], ["M9", 218.798, 9.970], ["M9", 218.798, 11.770], ["M9", 218.798, 13.570], ["M9", 218.798, 15.370], ["M9", 218.798, 17.170], ["M9", 218.798, 18.970], ["M9", 218.798, 20.770], ["M9", 218.798, 22.570], ["M9", 218.798, 58.170], ["M9", 218.798, 59.770], ["M9", 218.798, 61.370], ["M9", 218.798, 62.970], ["M9", 218.798, 64.570], ["M9", 218.798, 66.170], ["M9", 218.798, 67.770], ["M9", 218.798, 69.370], ["M9", 218.798, 70.970], ["M9", 218.798, 72.570], ["M9", 218.798, 108.170], ["M9", 218.798, 109.770], ["M9", 218.798, 111.370], ["M9", 218.798, 112.970], ["M9", 218.798, 114.570], ["M9", 218.798, 116.170], ["M9", 218.798, 117.770], ["M9", 218.798, 119.370], ["M9", 218.798, 120.970], ["M9", 218.798, 122.570], ["M9", 218.798, 158.170], ["M9", 218.798, 159.970], ["M9", 218.798, 161.770], ["M9", 218.798, 163.570], ["M9", 218.798, 165.370], ["M9", 218.798, 167.170], ["M9", 218.798, 168.970], ["M9", 218.798, 170.770], ["M9", 218.798, 172.570], ["M9", 265.346, 8.170], ["M9", 265.346, 9.970], ["M9", 265.346, 11.770], ["M9", 265.346, 13.570], ["M9", 265.346, 15.370], ["M9", 265.346, 17.170], ["M9", 265.346, 18.970], ["M9", 265.346, 20.770], ["M9", 265.346, 22.570], ["M9", 265.346, 58.170], ["M9", 265.346, 59.770], ["M9", 265.346, 61.370], ["M9", 265.346, 62.970], ["M9", 265.346, 64.570], ["M9", 265.346, 66.170], ["M9", 265.346, 67.770], ["M9", 265.346, 69.370], ["M9", 265.346, 70.970], ["M9", 265.346, 72.570], ["M9", 265.346, 108.170], ["M9", 265.346, 109.770], ["M9", 265.346, 111.370], ["M9", 265.346, 112.970], ["M9", 265.346, 114.570], ["M9", 265.346, 116.170], ["M9", 265.346, 117.770], ["M9", 265.346, 119.370], ["M9", 265.346, 120.970], ["M9", 265.346, 122.570], ["M9", 265.346, 158.170], ["M9", 265.346, 159.970], ["M9", 265.346, 161.770], ["M9", 265.346, 163.570], ["M9", 265.346, 165.370], ["M9", 265.346, 167.170], ["M9", 265.346, 168.970], ["M9", 265.346, 170.770], ["M9", 265.346, 172.570], ["M9", 272.204, 8.170], ["M9", 272.204, 9.970], ["M9", 272.204, 11.770], ["M9", 272.204, 13.570], ["M9", 272.204, 15.370], ["M9", 272.204, 17.170], ["M9", 272.204, 18.970], ["M9", 272.204, 20.770], ["M9", 272.204, 22.570], ["M9", 272.204, 58.170], ["M9", 272.204, 59.770], ["M9", 272.204, 61.370], ["M9", 272.204, 62.970], ["M9", 272.204, 64.570], ["M9", 272.204, 66.170], ["M9", 272.204, 67.770], ["M9", 272.204, 69.370], ["M9", 272.204, 70.970], ["M9", 272.204, 72.570], ["M9", 272.204, 108.170], ["M9", 272.204, 109.770], ["M9", 272.204, 111.370], ["M9", 272.204, 112.970], ["M9", 272.204, 114.570], ["M9", 272.204, 116.170], ["M9", 272.204, 117.770], ["M9", 272.204, 119.370], ["M9", 272.204, 120.970], ["M9", 272.204, 122.570], ["M9", 272.204, 158.170], ["M9", 272.204, 159.970], ["M9", 272.204, 161.770], ["M9", 272.204, 163.570], ["M9", 272.204, 165.370], ["M9", 272.204, 167.170], ["M9", 272.204, 168.970], ["M9", 272.204, 170.770], ["M9", 272.204, 172.570]]
sources.VSS = [["M9", 34.902, 33.170], ["M9", 34.902, 34.770], ["M9", 34.902, 36.370], ["M9", 34.902, 37.970], ["M9", 34.902, 39.570], ["M9", 34.902, 41.170], ["M9", 34.902, 42.770], ["M9", 34.902, 44.370], ["M9", 34.902, 45.970], ["M9", 34.902, 47.570], ["M9", 34.902, 83.170], ["M9", 34.902, 84.770], ["M9", 34.902, 86.370], ["M9", 34.902, 87.970], ["M9", 34.902, 89.570], ["M9", 34.902, 91.170], ["M9", 34.902, 92.770], ["M9", 34.902, 94.370], ["M9", 34.902, 95.970], ["M9", 34.902, 97.570], ["M9", 34.902, 133.170], ["M9", 34.902, 134.970], ["M9", 34.902, 136.770], ["M9", 34.902, 138.570], ["M9", 34.902, 140.370], ["M9", 34.902, 142.170], ["M9", 34.902, 143.970], ["M9", 34.902, 145.770], ["M9", 34.902, 147.570], ["M9", 34.902, 183.170], ["M9", 34.902, 184.970], ["M9", 34.902, 186.770], ["M9", 34.902, 188.570], ["M9", 34.902, 190.370], ["M9", 34.902, 192.170], ["M9", 34.902, 193.970], ["M9", 34.902, 195.770], ["M9", 34.902, 197.570], ["M9", 41.202, 33.170], ["M9", 41.202, 34.770], ["M9", 41.202, 36.370], ["M9", 41.202, 37.970], ["M9", 41.202, 39.570], ["M9", 41.202, 41.170], ["M9", 41.202, 42.770], ["M9", 41.202, 44.370], ["M9", 41.202, 45.970], ["M9", 41.202, 47.570], ["M9", 41.202, 83.170], ["M9", 41.202, 84.770], ["M9", 41.202, 86.370], ["M9", 41.202, 87.970], ["M9", 41.202, 89.570], ["M9", 41.202, 91.170], ["M9", 41.202, 92.770], ["M9", 41.202, 94.370], ["M9", 41.202, 95.970], ["M9", 41.202, 97.570], ["M9", 41.202, 133.170], ["M9", 41.202, 134.970], ["M9", 41.202, 136.770], ["M9", 41.202, 138.570], ["M9", 41.202, 140.370], ["M9", 41.202, 142.170], ["M9", 41.202, 143.970], ["M9", 41.202, 145.770], ["M9", 41.202, 147.570], ["M9", 41.202, 183.170], ["M9", 41.202, 184.970], ["M9", 41.202, 186.770], ["M9", 41.202, 188.570], ["M9", 41.202, 190.370], ["M9", 41.202, 192.170], ["M9", 41.202, 193.970], ["M9", 41.202, 195.770], ["M9", 41.202, 197.570], ["M9", 47.502, 33.170], ["M9", 47.502, 34.770], ["M9", 47.502, 36.370], ["M9", 47.502, 37.970], ["M9", 47.502, 39.570], ["M9", 47.502, 41.170], ["M9", 47.502, 42.770], ["M9", 47.502, 44.370], ["M9", 47.502, 45.970], ["M9", 47.502, 47.570], ["M9", 47.502, 83.170], ["M9", 47.502, 84.770], ["M9", 47.502, 86.370], ["M9", 47.502, 87.970], ["M9", 47.502, 89.570], ["M9", 47.502, 91.170], ["M9", 47.502, 92.770], ["M9", 47.502, 94.370], ["M9", 47.502, 95.970], ["M9", 47.502, 97.570], ["M9", 47.502, 133.170], ["M9", 47.502, 134.970], ["M9", 47.502, 136.770], ["M9", 47.502, 138.570], ["M9", 47.502, 140.370], ["M9", 47.502, 142.170], ["M9", 47.502, 143.970], ["M9", 47.502, 145.770], ["M9", 47.502, 147.570], ["M9", 47.502, 183.170], ["M9", 47.502, 184.970], ["M9", 47.502, 186.770], ["M9", 47.502, 188.570], ["M9", 47.502, 190.370], ["M9", 47.502, 192.170], ["M9", 47.502, 193.970], ["M9", 47.502, 195.770], ["M9", 47.502, 197.570], ["M9", 87.759, 33.170], ["M9", 87.759, 34.770], ["M9", 87.759, 36.370], ["M9", 87.759, 37.970], ["M9", 87.759, 39.570], ["M9", 87.759, 41.170], ["M9", 87.759, 42.770], ["M9", 87.759, 44.370], ["M9", 87.759, 45.970], ["M9", 87.759, 47.570], ["M9", 87.759, 83.170], ["M9", 87.759, 84.770], ["M9", 87.759, 86.370], ["M9", 87.759, 87.970], ["M9", 87.759, 89.570], ["M9", 87.759, 91.170], ["M9", 87.759, 92.770], ["M9", 87.759, 94.370], ["M9", 87.759, 95.970], ["M9", 87.759, 97.570], ["M9", 87.759, 133.170], ["M9", 87.759, 134.970], ["M9", 87.759, 136.770], ["M9", 87.759, 138.570], ["M9", 87.759, 140.370], ["M9", 87.759, 142.170], ["M9", 87.759, 143.970], ["M9", 87.759, 145.770], ["M9", 87.759, 147.570], ["M9", 87.759, 183.170], ["M9", 87.759, 184.970], ["M9", 87.759, 186.770], ["M9", 87.759, 188.570], ["M9", 87.759, 190.370], ["M9", 87.759, 192.170], ["M9", 87.759, 193.970], ["M9", 87.759, 195.770], ["M9", 87.759, 197.570], ["M9", 94.050, 33.170], ["M9", 94.050, 34.770], ["M9", 94.050, 36.370], ["M9", 94.050, 37.970], ["M9", 94.050, 39.570], ["M9", 94.050, 41.170], ["M9", 94.050, 42.770], ["M9", 94.050, 44.370], ["M9", 94.050, 45.970], ["M9", 94.050, 47.570], ["M9", 94.050, 83.170], ["M9", 94.050, 84.770], ["M9", 94.050, 86.370], ["M9", 94.050, 87.970], ["M9", 94.050, 89.570], ["M9", 94.050, 91.170], ["M9", 94.050, 92.770], ["M9", 94.050, 94.370], ["M9", 94.050, 95.970], ["M9", 94.050, 97.570], ["M9", 94.050, 133.170], ["M9", 94.050, 134.970], ["M9", 94.050, 136.770], ["M9", 94.050, 138.570], ["M9", 94.050, 140.370], ["M9", 94.050, 142.170], ["M9", 94.050, 143.970], ["M9", 94.050, 145.770], ["M9", 94.050, 147.570], ["M9", 94.050, 183.170], ["M9", 94.050, 184.970], ["M9", 94.050, 186.770], ["M9", 94.050, 188.570], ["M9", 94.050, 190.370], ["M9", 94.050, 192.170], ["M9", 94.050, 193.970], ["M9", 94.050, 195.770], ["M9", 94.050, 197.570], ["M9", 140.792, 33.170], ["M9", 140.792, 34.770], ["M9", 140.792, 36.370], ["M9", 140.792, 37.970], ["M9", 140.792, 39.570], ["M9", 140.792, 41.170], ["M9", 140.792, 42.770], ["M9", 140.792, 44.370], ["M9", 140.792, 45.970], ["M9", 140.792, 47.570], ["M9", 140.792, 83.170], ["M9", 140.792, 84.770], ["M9", 140.792, 86.370], ["M9", 140.792, 87.970], ["M9", 140.792, 89.570], ["M9", 140.792, 91.170], ["M9", 140.792, 92.770], ["M9", 140.792, 94.370], ["M9", 140.792, 95.970], ["M9", 140.792, 97.570], ["M9", 140.792, 133.170], ["M9", 140.792, 134.970], ["M9", 140.792, 136.770], ["M9", 140.792, 138.570], ["M9", 140.792, 140.370], ["M9", 140.792, 142.170], ["M9", 140.792, 143.970], ["M9", 140.792, 145.770], ["M9", 140.792, 147.570], ["M9", 140.792, 183.170], ["M9", 140.792, 184.970], ["M9", 140.792, 186.770], ["M9", 140.792, 188.570], ["M9", 140.792, 190.370], ["M9", 140.792, 192.170], ["M9", 140.792, 193.970], ["M9", 140.792, 195.770], ["M9", 140.792, 197.570], ["M9", 147.592, 33.170], ["M9", 147.592, 34.770], ["M9", 147.592, 36.370], ["M9", 147.592, 37.970], ["M9", 147.592, 39.570], ["M9", 147.592, 41.170], ["M9", 147.592, 42.770], ["M9", 147.592, 44.370], ["M9", 147.592, 45.970], ["M9", 147.592, 47.570], ["M9", 147.592, 83.170], ["M9", 147.592, 84.770], ["M9", 147.592, 86.370], ["M9", 147.592, 87.970], ["M9", 147.592, 89.570], ["M9", 147.592, 91.170], ["M9", 147.592, 92.770], ["M9", 147.592, 94.370], ["M9", 147.592, 95.970], ["M9", 147.592, 97.570], ["M9", 147.592, 133.170], ["M9", 147.592, 134.970], ["M9", 147.592, 136.770], ["M9", 147.592, 138.570], ["M9", 147.592, 140.370], ["M9", 147.592, 142.170], ["M9", 147.592, 143.970], ["M9", 147.592, 145.770], ["M9", 147.592, 147.570], ["M9", 147.592, 183.170], ["M9", 147.592, 184.970], ["M9", 147.592, 186.770], ["M9", 147.592, 188.570], ["M9", 147.592, 190.370], ["M9", 147.592, 192.170], ["M9", 147.592, 193.970], ["M9", 147.592, 195.770], ["M9", 147.592, 197.570], ["M9", 188.685, 33.170], ["M9", 188.685, 34.770], ["M9", 188.685, 36.370], ["M9", 188.685, 37.970], ["M9", 188.685, 39.570], ["M9", 188.685, 41.170], ["M9", 188.685, 42.770], ["M9", 188.685, 44.370], ["M9", 188.685, 45.970], ["M9", 188.685, 47.570], ["M9", 188.685, 83.170], ["M9", 188.685, 84.770], ["M9", 188.685, 86.370], ["M9", 188.685, 87.970], ["M9", 188.685, 89.570], ["M9", 188.685, 91.170], ["M9", 188.685, 92.770], ["M9", 188.685, 94.370], ["M9", 188.685, 95.970], ["M9", 188.685, 97.570], ["M9", 188.685, 133.170], ["M9", 188.685, 134.970], ["M9", 188.685, 136.770], ["M9", 188.685, 138.570], ["M9", 188.685, 140.370], ["M9", 188.685, 142.170], ["M9", 188.685, 143.970], ["M9", 188.685, 145.770], ["M9", 188.685, 147.570], ["M9", 188.685, 183.170], ["M9", 188.685, 184.970], ["M9", 188.685, 186.770], ["M9", 188.685, 188.570], ["M9", 188.685, 190.370], ["M9", 188.685, 192.170], ["M9", 188.685, 193.970], ["M9", 188.685, 195.770], ["M9", 188.685, 197.570], ["M9", 195.462, 33.170], ["M9", 195.462, 34.770], ["M9", 195.462, 36.370], ["M9", 195.462, 37.970], ["M9", 195.462, 39.570], ["M9", 195.462, 41.170], ["M9", 195.462, 42.770], ["M9", 195.462, 44.370], ["M9", 195.462, 45.970], ["M9", 195.462, 47.570], ["M9", 195.462, 83.170], ["M9", 195.462, 84.770], ["M9", 195.462, 86.370], ["M9", 195.462, 87.970], ["M9", 195.462, 89.570], ["M9", 195.462, 91.170], ["M9", 195.462, 92.770], ["M9", 195.462, 94.370], ["M9", 195.462, 95.970], ["M9", 195.462, 97.570], ["M9", 195.462, 133.170], ["M9", 195.462, 134.970], ["M9", 195.462, 136.770], ["M9", 195.462, 138.570], ["M9", 195.462, 140.370], ["M9", 195.462, 142.170], ["M9", 195.462, 143.970], ["M9", 195.462, 145.770], ["M9", 195.462, 147.570], ["M9", 195.462, 183.170], ["M9", 195.462, 184.970], ["M9", 195.462, 186.770], ["M9", 195.462, 188.570], ["M9", 195.462, 190.370], ["M9", 195.462, 192.170], ["M9", 195.462, 193.970], ["M9", 195.462, 195.770], ["M9", 195.462, 197.570], ["M9", 235.233, 33.170], ["M9", 235.233, 34.770], ["M9", 235.233, 36.370], ["M9", 235.233, 37.970], ["M9", 235.233, 39.570], ["M9", 235.233, 41.170], ["M9", 235.233, 42.770], ["M9", 235.233, 44.370], ["M9", 235.233, 45.970], ["M9", 235.233, 47.570], ["M9", 235.233, 83.170], ["M9", 235.233, 84.770], ["M9", 235.233, 86.370], ["M9", 235.233, 87.970], ["M9", 235.233, 89.570], ["M9", 235.233, 91.170], ["M9", 235.233, 92.770], ["M9", 235.233, 94.370], ["M9", 235.233, 95.970], ["M9", 235.233, 97.570], ["M9", 235.233, 133.170], ["M9", 235.233, 134.970], ["M9", 235.233, 136.770], ["M9", 235.233, 138.570], ["M9", 235.233, 140.370], ["M9", 235.233, 142.170], ["M9", 235.233, 143.970], ["M9", 235.233, 145.770], ["M9", 235.233, 147.570], ["M9", 235.233, 183.170], ["M9", 235.233, 184.970], ["M9", 235.233, 186.770], ["M9", 235.233, 188.570], ["M9", 235.233, 190.370], ["M9", 235.233, 192.170], ["M9", 235.233, 193.970], ["M9", 235.233, 195.770], ["M9", 235.233, 197.570], ["M9", 242.010, 33.170], ["M9", 242.010, 34.770], ["M9", 242.010, 36.370], ["M9", 242.010, 37.970], ["M9", 242.010, 39.570], ["M9", 242.010, 41.170], ["M9", 242.010, 42.770], ["M9", 242.010, 44.370], ["M9", 242.010, 45.970], ["M9", 242.010, 47.570], ["M9", 242.010, 83.170], ["M9", 242.010, 84.770], ["M9", 242.010, 86.370], ["M9", 242.010, 87.970], ["M9", 242.010, 89.570], ["M9", 242.010, 91.170], ["M9", 242.010, 92.770], ["M9", 242.010, 94.370], ["M9", 242.010, 95.970], ["M9", 242.010, 97.570], ["M9", 242.010, 133.170], ["M9", 242.010, 134.970], ["M9", 242.010, 136.770], ["M9", 242.010, 138.570], ["M9", 242.010, 140.370], ["M9", 242.010, 142.170], ["M9", 242.010, 143.970], ["M9", 242.010, 145.770], ["M9", 242.010, 147.570], ["M9", 242.010, 183.170], ["M9", 242.010, 184.970], ["M9", 242.010, 186.770], ["M9", 242.010, 188.570], ["M9", 242.010, 190.370], ["M9", 242.010, 192.170], ["M9", 242.010, 193.970], ["M9", 242.010, 195.770], ["M9", 242.010, 197.570], ["M9", 248.301, 33.170], ["M9", 248.301, 34.770], ["M9", 248.301, 36.370], ["M9", 248.301, 37.970], ["M9", 248.301, 39.570], ["M9", 248.301, 41.170], ["M9", 248.301, 42.770], ["M9", 248.301, 44.370], ["M9", 248.301, 45.970], ["M9", 248.301, 47.570], ["M9", 248.301, 83.170], ["M9", 248.301, 84.770], ["M9", 248.301, 86.370], ["M9", 248.301, 87.970], ["M9", 248.301, 89.570], ["M9", 248.301, 91.170], ["M9", 248.301, 92.770], ["M9", 248.301, 94.370], ["M9", 248.301, 95.970], ["M9", 248.301, 97.570], ["M9", 248.301, 133.170], ["M9", 248.301, 134.970], ["M9", 248.301, 136.770], ["M9", 248.301, 138.570], ["M9", 248.301, 140.370], ["M9", 248.301, 142.170], ["M9", 248.301, 143.970], ["M9", 248.301, 145.770], ["M9", 248.301, 147.570], ["M9", 248.301, 183.170], ["M9", 248.301, 184.970], ["M9", 248.301, 186.770], ["M9", 248.301, 188.570], ["M9", 248.301, 190.370], ["M9", 248.301, 192.170], ["M9", 248.301, 193.970], ["M9", 248.301, 195.770], ["M9", 248.301, 197.570], ["M9", 288.558, 33.170], ["M9", 288.558, 34.770], ["M9", 288.558, 36.370], ["M9", 288.558, 37.970], ["M9", 288.558, 39.570], ["M9", 288.558, 41.170], ["M9", 288.558, 42.770], ["M9", 288.558, 44.370], ["M9", 288.558, 45.970], ["M9", 288.558, 47.570], ["M9", 288.558, 83.170], ["M9", 288.558, 84.770], ["M9", 288.558, 86.370], ["M9", 288.558, 87.970], ["M9", 288.558, 89.570], ["M9", 288.558, 91.170], ["M9", 288.558, 92.770], ["M9", 288.558, 94.370], ["M9", 288.558, 95.970], ["M9", 288.558, 97.570], ["M9", 288.558, 133.170], ["M9", 288.558, 134.970], ["M9", 288.558, 136.770], ["M9", 288.558, 138.570], ["M9", 288.558, 140.370], ["M9", 288.558, 142.170], ["M9", 288.558, 143.970], ["M9", 288.558, 145.770], ["M9", 288.558, 147.570], ["M9", 288.558, 183.170], ["M9", 288.558, 184.970], ["M9", 288.558, 186.770], ["M9", 288.558, 188.570], ["M9", 288.558, 190.370], ["M9", 288.558, 192.170], ["M9", 288.558, 193.970], ["M9", 288.558, 195.770], ["M9", 288.558, 197.570]]
