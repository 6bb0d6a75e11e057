# Power bump feed points, a column of points on each strap under a pad
[power]
sources.VDD = [["M9", 29.280, 13.000], ["M9", 29.280, 15.000], ["M9", 29.280, 17.000], ["M9", 29.280, 19.000], ["M9", 29.280, 21.000], ["M9", 29.280, 23.000], ["M9", 29.280, 25.000], ["M9", 29.280, 27.000], ["M9", 29.280, 53.000], ["M9", 29.280, 55.000], ["M9", 29.280, 57.000], ["M9", 29.280, 59.000], ["M9", 29.280, 61.000], ["M9", 29.280, 63.000], ["M9", 29.280, 65.000], ["M9", 29.280, 67.000], ["M9", 29.280, 93.000], ["M9", 29.280, 95.000], ["M9", 29.280, 97.000], ["M9", 29.280, 99.000], ["M9", 29.280, 101.000], ["M9", 29.280, 103.000], ["M9", 29.280, 105.000], ["M9", 29.280, 107.000], ["M9", 29.280, 133.000], ["M9", 29.280, 135.000], ["M9", 29.280, 137.000], ["M9", 29.280, 139.000], ["M9", 29.280, 141.000], ["M9", 29.280, 143.000], ["M9", 29.280, 145.000], ["M9", 29.280, 147.000], ["M9", 29.280, 173.000], ["M9", 29.280, 175.000], ["M9", 29.280, 177.000], ["M9", 29.280, 179.000], ["M9", 29.280, 181.000], ["M9", 29.280, 183.000], ["M9", 29.280, 185.000], ["M9", 29.280, 187.000], ["M9", 69.280, 13.000], ["M9", 69.280, 15.000], ["M9", 69.280, 17.000], ["M9", 69.280, 19.000], ["M9", 69.280, 21.000], ["M9", 69.280, 23.000], ["M9", 69.280, 25.000], ["M9", 69.280, 27.000], ["M9", 69.280, 53.000], ["M9", 69.280, 55.000], ["M9", 69.280, 57.000], ["M9", 69.280, 59.000], ["M9", 69.280, 61.000], ["M9", 69.280, 63.000], ["M9", 69.280, 65.000], ["M9", 69.280, 67.000], ["M9", 69.280, 93.000], ["M9", 69.280, 95.000], ["M9", 69.280, 97.000], ["M9", 69.280, 99.000], ["M9", 69.280, 101.000], ["M9", 69.280, 103.000], ["M9", 69.280, 105.000], ["M9", 69.280, 107.000], ["M9", 69.280, 133.000], ["M9", 69.280, 135.000], ["M9", 69.280, 137.000], ["M9", 69.280, 139.000], ["M9", 69.280, 141.000], ["M9", 69.280, 143.000], ["M9", 69.280, 145.000], ["M9", 69.280, 147.000], ["M9", 69.280, 173.000], ["M9", 69.280, 175.000], ["M9", 69.280, 177.000], ["M9", 69.280, 179.000], ["M9", 69.280, 181.000], ["M9", 69.280, 183.000], ["M9", 69.280, 185.000], ["M9", 69.280, 187.000], ["M9", 109.280, 13.000], ["M9", 109.280, 15.000], ["M9", 109.280, 17.000], ["M9", 109.280, 19.000], ["M9", 109.280, 21.000], ["M9", 109.280, 23.000], ["M9", 109.280, 25.000], ["M9", 109.280, 27.000], ["M9", 109.280, 53.000], ["M9", 109.280, 55.000], ["M9", 109.280, 57.000], ["M9", 109.280, 59.000], ["M9", 109.280, 61.000], ["M9", 109.280, 63.000], ["M9", 109.280, 65.000], ["M9", 109.280, 67.000], ["M9", 109.280, 93.000], ["M9", 109.280, 95.000], ["M9", 109.280, 97.000], ["M9", 109.280, 99.000], ["M9", 109.280, 101.000], ["M9", 109.280, 103.000], ["M9", 109.280, 105.000], ["M9", 109.280, 107.000], ["M9", 109.280, 133.000], ["M9", 109.280, 135.000], ["M9", 109.280, 137.000], ["M9", 109.280, 139.000], ["M9", 109.280, 141.000], ["M9", 109.280, 143.000], ["M9", 109.280, 145.000], ["M9", 109.280, 147.000], ["M9", 109.280, 173.000], ["M9", 109.280, 175.000], ["M9", 109.280, 177.000], ["M9", 109.280, 179.000], ["M9", 109.280, 181.000], ["M9", 109.280, 183.000], ["M9", 109.280, 185.000], ["M9", 109.280, 187.000], ["M9", 149.280, 13.000], ["M9", 149.280, 15.000], ["M9", 149.280, 17.000], ["M9", 149.280, 19.000], ["M9", 149.280, 21.000], ["M9", 149.280, 23.000], ["M9", 149.280, 25.000], ["M9", 149.280, 27.000], ["M9", 149.280, 53.000], ["M9", 149.280, 55.000], ["M9", 149.280, 57.000], ["M9", 149.280, 59.000], ["M9", 149.280, 61.000], ["M9", 149.280, 63.000], ["M9", 149.280, 65.000], ["M9", 149.280, 67.000], ["M9", 149.280, 93.000], ["M9", 149.280, 95.000], ["M9", 149.280, 97.000], ["M9", 149.280, 99.000], ["M9", 149.280, 101.000], ["M9", 149.280, 103.000], ["M9", 149.280, 105.000], ["M9", 149.280, 107.000], ["M9", 149.280, 133.000], ["M9", 149.280, 135.000], ["M9", 149.280, 137.000], ["M9", 149.280, 139.000], ["M9", 149.280, 141.000], ["M9", 149.280, 143.000], ["M9", 149.280, 145.000], ["M9", 149.280, 147.000], ["M9", 149.280, 173.000], ["M9", 149.280, 175.000], ["M9", 149.280, 177.000], ["M9", 149.280, 179.000], ["M9", 149.280, 181.000], ["M9", 149.280, 183.000], ["M9", 149.280, 185.000], ["M9", 149.280, 187.000], ["M9", 189.280, 13.000], ["M9", 189.280, 15.000], ["M9", 189.280, 17.000], ["M9", 189.280, 19.000], ["M9", 189.280, 21.000], ["M9", 189.280, 23.000], ["M9", 189.280, 25.000], ["M9", 189.280, 27.000], ["M9", 189.280, 53.000], ["M9", 189.280, 55.000], ["M9", 189.280, 57.000], ["M9", 189.280, 59.000], ["M9", 189.280, 61.000], ["M9", 189.280, 63.000], ["M9", 189.280, 65.000], ["M9", 189.280, 67.000], ["M9", 189.280, 93.000], ["M9", 189.280, 95.000], ["M9", 189.280, 97.000], ["M9", 189.280, 99.000], ["M9", 189.280, 101.000], ["M9", 189.280, 103.000], ["M9", 189.280, 105.000], ["M9", 189.280, 107.000], ["M9", 189.280, 133.000], ["M9", 189.280, 135.000], ["M9", 189.280, 137.000], ["M9", 189.280, 139.000], ["M9", 189.280, 141.000], ["M9", 189.280, 143.000], ["M9", 189.280, 145.000], ["M9", 189.280, 147.000], ["M9", 189.280, 173.000], ["M9", 189.280, 175.000], ["M9", 189.280, 177.000], ["M9", 189.280, 179.000], ["M9", 189.280, 181.000], ["M9", 189.280, 183.000], ["M9", 189.280, 185.000], ["M9", 189.280, 187.000], ["M9", 229.280, 13.000], ["M9", 229.280, 15.000], ["M9", 229.280, 17.000], ["M9", 229.280, 19.000], ["M9", 229.280, 21.000], ["M9", 229.280, 23.000], ["M9", 229.280, 25.000], ["M9", 229.280, 27.000], ["M9", 229.280, 53.000], ["M9", 229.280, 55.000], ["M9", 229.280, 57.000], ["M9", 229.280, 59.000], ["M9", 229.280, 61.000], ["M9", 229.280, 63.000], ["M9", 229.280, 65.000], ["M9", 229.280, 67.000], ["M9", 229.280, 93.000], ["M9", 229.280, 95.000], ["M9", 229.280, 97.000], ["M9", 229.280, 99.000], ["M9", 229.280, 101.000], ["M9", 229.280, 103.000], ["M9", 229.280, 105.000], ["M9", 229.280, 107.000], ["M9", 229.280, 133.000], ["M9", 229.280, 135.000], ["M9", 229.280, 137.000], ["M9", 229.280, 139.000], ["M9", 229.280, 141.000], ["M9", 229.280, 143.000], ["M9", 229.280, 145.000], ["M9", 229.280, 147.000], ["M9", 229.280, 173.000], ["M9", 229.280, 175.000], ["M9", 229.280, 177.000], ["M9", 229.280, 179.000], ["M9", 229.280, 181.000], ["M9", 229.280, 183.000], ["M9", 229.280, 185.000], ["M9", 229.280, 187.000], ["M9", 269.280, 13.000], ["M9", 269.280, 15.000], ["M9", 269.280, 17.000], ["M9", 269.280, 19.000], ["M9", 269.280, 21.000], ["M9", 269.280, 23.000], ["M9", 269.280, 25.000], ["M9", 269.280, 27.000], ["M9", 269.280, 53.000], ["M9", 269.280, 55.000], ["M9", 269.280, 57.000], ["M9", 269.280, 59.000], ["M9", 269.280, 61.000], ["M9", 269.280, 63.000], ["M9", 269.280, 65.000], ["M9", 269.280, 67.000], ["M9", 269.280, 93.000], ["M9", 269.280, 95.000], ["M9", 269.280, 97.000], ["M9", 269.280, 99.000], ["M9", 269.280, 101.000], ["M9", 269.280, 103.000], ["M9", 269.280, 105.000], ["M9", 269.280, 107.000], ["M9", 269.280, 133.000], ["M9", 269.280, 135.000], ["M9", 269.280, 137.000], ["M9", 269.280, 139.000], ["M9", 269.280, 141.000], ["M9", 269.280, 143.000], ["M9", 269.280, 145.000], ["M9", 269.280, 147.000], ["M9", 269.280, 173.000], ["M9", 269.280, 175.000], ["M9", 269.280, 177.000], ["M9", 269.280, 179.000], ["M9", 269.280, 181.000], ["M9", 269.280, 183.000], ["M9", 269.280, 185.000], ["M9", 269.280, 187.000], ["M9", 309.280, 13.000], ["M9", 309.280, 15.000], ["M9", 309.280, 17.000], ["M9", 309.280, 19.000], ["M9", 309.280, 21.000], ["M9", 309.280, 23.000], ["M9", 309.280, 25.000], ["M9", 309.280, 27.000], ["M9", 309.280, 53.000], ["M9", 309.280, 55.000], ["M9", 309.280, 57.000], ["M9", 309.280, 59.000], ["M9", 309.280, 61.000], ["M9", 309.280, 63.000], ["M9", 309.280, 65.000], ["M9", 309.280, 67.000], ["M9", 309.280, 93.000], ["M9", 309.280, 95.000], ["M9", 309.280, 97.000], ["M9", 309.280, 99.000], ["M9", 309.280, 101.000], ["M9", 309.280, 103.000], ["M9", 309.280, 105.000], ["M9", 309.280, 107.000], ["M9", 309.280, 133.000], ["M9", 309.280, 135.000], ["M9", 309.280, 137.000], ["M9", 309.280, 139.000], ["M9", 309.280, 141.000], ["M9", 309.280, 143.000], ["M9", 309.280, 145.000], ["M9", 309.280, 147.000], ["M9", 309.280, 173.000], ["M9", 309.280, 175.000], ["M9", 309.280, 177.000], ["M9", 309.280, 179.000], ["M9", 309.280, 181.000], ["M9", 309.280, 183.000], ["M9", 309.280, 185.000], ["M9", 309.280, 187.000], ["M9", 349.280, 13.000], ["M9", 349.280, 15.000], ["M9", 349.280, 17.000], ["M9", 349.280, 19.000], ["M9", 349.280, 21.000], ["M9", 349.280, 23.000], ["M9", 349.280, 25.000], ["M9", 349.280, 27.000], ["M9", 349.280, 53.000], ["M9", 349.280, 55.000], ["M9", 349.280, 57.000], ["M9", 349.280, 59.000], ["M9", 349.280, 61.000], ["M9", 349.280, 63.000], ["M9", 349.280, 65.000], ["M9", 349.280, 67.000], ["M9", 349.280, 93.000], ["M9", 349.280, 95.000], ["M9", 349.280, 97.000], ["M9", 349.280, 99.000], ["M9", 349.280, 101.000], ["M9", 349.280, 103.000], ["M9", 349.280, 105.000], ["M9", 349.280, 107.000], ["M9", 349.280, 133.000], ["M9", 349.280, 135.000], ["M9", 349.280, 137.000], ["M9", 349.280, 139.000], ["M9", 349.280, 141.000], ["M9", 349.280, 143.000], ["M9", 349.280, 145.000], ["M9", 349.280, 147.000], ["M9", 349.280, 173.000], ["M9", 349.280, 175.000], ["M9", 349.280, 177.000], ["M9", 349.280, 179.000], ["M9", 349.280, 181.000], ["M9", 349.280, 183.000], ["M9", 349.280, 185.000], ["M9", 349.280, 187.000], ["M9", 389.280, 13.000], ["M9", 389.280, 15.000], ["M9", 389.280, 17.000], ["M9", 389.280, 19.000], ["M9", 389.280, 21.000], ["M9", 389.280, 23.000], ["M9", 389.280, 25.000], ["M9", 389.280, 27.000], ["M9", 389.280, 53.000], ["M9", 389.280, 55.000], ["M9", 389.280, 57.000], ["M9", 389.280, 59.000], ["M9", 389.280, 61.000], ["M9", 389.280, 63.000], ["M9", 389.280, 65.000], ["M9", 389.280, 67.000], ["M9", 389.280, 93.000], ["M9", 389.280, 95.000], ["M9", 389.280, 97.000], ["M9", 389.280, 99.000], ["M9", 389.280, 101.000], ["M9", 389.280, 103.000], ["M9", 389.280, 105.000], ["M9", 389.280, 107.000], ["M9", 389.280, 133.000], ["M9", 389.280, 135.000], ["M9", 389.280, 137.000], ["M9", 389.280, 139.000], ["M9", 389.280, 141.000], ["M9", 389.280, 143.000], ["M9", 389.280, 145.000], ["M9", 389.280, 147.000], ["M9", 389.280, 173.000], ["M9", 389.280, 175.000], ["M9", 389.280, 177.000], ["M9", 389.280, 179.000], ["M9", 389.280, 181.000], ["M9", 389.280, 183.000], ["M9", 389.280, 185.000], ["M9", 389.280, 187.000], ["M9", 429.280, 13.000], ["M9", 429.280, 15.000], ["M9", 429.280, 17.000], ["M9", 429.280, 19.000], ["M9", 429.280, 21.000], ["M9", 429.280, 23.000], ["M9", 429.280, 25.000], ["M9", 429.280, 27.000], ["M9", 429.280, 53.000], ["M9", 429.280, 55.000], ["M9", 429.280, 57.000], ["M9", 429.280, 59.000], ["M9", 429.280, 61.000], ["M9", 429.280, 63.000], ["M9", 429.280, 65.000], ["M9", 429.280, 67.000], ["M9", 429.280, 93.000], ["M9", 429.280, 95.000], ["M9", 429.280, 97.000], ["M9", 429.280, 99.000], ["M9", 429.280, 101.000], ["M9", 429.280, 103.000], ["M9", 429.280, 105.000], ["M9", 429.280, 107.000], ["M9", 429.280, 133.000], ["M9", 429.280, 135.000], ["M9", 429.280, 137.000], ["M9", 429.280, 139.000], ["M9", 429.280, 141.000], ["M9", 429.280, 143.000], ["M9", 429.280, 145.000], ["M9", 429.280, 147.000], ["M9", 429.280, 173.000], ["M9", 429.280, 175.000], ["M9", 429.280, 177.000], ["M9", 429.280, 179.000], ["M9", 429.280, 181.000], ["M9", 429.280, 183.000], ["M9", 429.280, 185.000], ["M9", 429.280, 187.000]]
sources.VSS = [["M9", 46.080, 33.000], ["M9", 46.080, 35.000], ["M9", 46.080, 37.000], ["M9", 46.080, 39.000], ["M9", 46.080, 41.000], ["M9", 46.080, 43.000], ["M9", 46.080, 45.000], ["M9", 46.080, 47.000], ["M9", 46.080, 73.000], ["M9", 46.080, 75.000], ["M9", 46.080, 77.000], ["M9", 46.080, 79.000], ["M9", 46.080, 81.000], ["M9", 46.080, 83.000], ["M9", 46.080, 85.000], ["M9", 46.080, 87.000], ["M9", 46.080, 113.000], ["M9", 46.080, 115.000], ["M9", 46.080, 117.000], ["M9", 46.080, 119.000], ["M9", 46.080, 121.000], ["M9", 46.080, 123.000], ["M9", 46.080, 125.000], ["M9", 46.080, 127.000], ["M9", 46.080, 153.000], ["M9", 46.080, 155.000], ["M9", 46.080, 157.000], ["M9", 46.080, 159.000], ["M9", 46.080, 161.000], ["M9", 46.080, 163.000], ["M9", 46.080, 165.000], ["M9", 46.080, 167.000], ["M9", 46.080, 193.000], ["M9", 46.080, 195.000], ["M9", 46.080, 197.000], ["M9", 46.080, 199.000], ["M9", 46.080, 201.000], ["M9", 46.080, 203.000], ["M9", 46.080, 205.000], ["M9", 46.080, 207.000], ["M9", 86.080, 33.000], ["M9", 86.080, 35.000], ["M9", 86.080, 37.000], ["M9", 86.080, 39.000], ["M9", 86.080, 41.000], ["M9", 86.080, 43.000], ["M9", 86.080, 45.000], ["M9", 86.080, 47.000], ["M9", 86.080, 73.000], ["M9", 86.080, 75.000], ["M9", 86.080, 77.000], ["M9", 86.080, 79.000], ["M9", 86.080, 81.000], ["M9", 86.080, 83.000], ["M9", 86.080, 85.000], ["M9", 86.080, 87.000], ["M9", 86.080, 113.000], ["M9", 86.080, 115.000], ["M9", 86.080, 117.000], ["M9", 86.080, 119.000], ["M9", 86.080, 121.000], ["M9", 86.080, 123.000], ["M9", 86.080, 125.000], ["M9", 86.080, 127.000], ["M9", 86.080, 153.000], ["M9", 86.080, 155.000], ["M9", 86.080, 157.000], ["M9", 86.080, 159.000], ["M9", 86.080, 161.000], ["M9", 86.080, 163.000], ["M9", 86.080, 165.000], ["M9", 86.080, 167.000], ["M9", 86.080, 193.000], ["M9", 86.080, 195.000], ["M9", 86.080, 197.000], ["M9", 86.080, 199.000], ["M9", 86.080, 201.000], ["M9", 86.080, 203.000], ["M9", 86.080, 205.000], ["M9", 86.080, 207.000], ["M9", 126.080, 33.000], ["M9", 126.080, 35.000], ["M9", 126.080, 37.000], ["M9", 126.080, 39.000], ["M9", 126.080, 41.000], ["M9", 126.080, 43.000], ["M9", 126.080, 45.000], ["M9", 126.080, 47.000], ["M9", 126.080, 73.000], ["M9", 126.080, 75.000], ["M9", 126.080, 77.000], ["M9", 126.080, 79.000], ["M9", 126.080, 81.000], ["M9", 126.080, 83.000], ["M9", 126.080, 85.000], ["M9", 126.080, 87.000], ["M9", 126.080, 113.000], ["M9", 126.080, 115.000], ["M9", 126.080, 117.000], ["M9", 126.080, 119.000], ["M9", 126.080, 121.000], ["M9", 126.080, 123.000], ["M9", 126.080, 125.000], ["M9", 126.080, 127.000], ["M9", 126.080, 153.000], ["M9", 126.080, 155.000], ["M9", 126.080, 157.000], ["M9", 126.080, 159.000], ["M9", 126.080, 161.000], ["M9", 126.080, 163.000], ["M9", 126.080, 165.000], ["M9", 126.080, 167.000], ["M9", 126.080, 193.000], ["M9", 126.080, 195.000], ["M9", 126.080, 197.000], ["M9", 126.080, 199.000], ["M9", 126.080, 201.000], ["M9", 126.080, 203.000], ["M9", 126.080, 205.000], ["M9", 126.080, 207.000], ["M9", 166.080, 33.000], ["M9", 166.080, 35.000], ["M9", 166.080, 37.000], ["M9", 166.080, 39.000], ["M9", 166.080, 41.000], ["M9", 166.080, 43.000], ["M9", 166.080, 45.000], ["M9", 166.080, 47.000], ["M9", 166.080, 73.000], ["M9", 166.080, 75.000], ["M9", 166.080, 77.000], ["M9", 166.080, 79.000], ["M9", 166.080, 81.000], ["M9", 166.080, 83.000], ["M9", 166.080, 85.000], ["M9", 166.080, 87.000], ["M9", 166.080, 113.000], ["M9", 166.080, 115.000], ["M9", 166.080, 117.000], ["M9", 166.080, 119.000], ["M9", 166.080, 121.000], ["M9", 166.080, 123.000], ["M9", 166.080, 125.000], ["M9", 166.080, 127.000], ["M9", 166.080, 153.000], ["M9", 166.080, 155.000], ["M9", 166.080, 157.000], ["M9", 166.080, 159.000], ["M9", 166.080, 161.000], ["M9", 166.080, 163.000], ["M9", 166.080, 165.000], ["M9", 166.080, 167.000], ["M9", 166.080, 193.000], ["M9", 166.080, 195.000], ["M9", 166.080, 197.000], ["M9", 166.080, 199.000], ["M9", 166.080, 201.000], ["M9", 166.080, 203.000], ["M9", 166.080, 205.000], ["M9", 166.080, 207.000], ["M9", 206.080, 33.000], ["M9", 206.080, 35.000], ["M9", 206.080, 37.000], ["M9", 206.080, 39.000], ["M9", 206.080, 41.000], ["M9", 206.080, 43.000], ["M9", 206.080, 45.000], ["M9", 206.080, 47.000], ["M9", 206.080, 73.000], ["M9", 206.080, 75.000], ["M9", 206.080, 77.000], ["M9", 206.080, 79.000], ["M9", 206.080, 81.000], ["M9", 206.080, 83.000], ["M9", 206.080, 85.000], ["M9", 206.080, 87.000], ["M9", 206.080, 113.000], ["M9", 206.080, 115.000], ["M9", 206.080, 117.000], ["M9", 206.080, 119.000], ["M9", 206.080, 121.000], ["M9", 206.080, 123.000], ["M9", 206.080, 125.000], ["M9", 206.080, 127.000], ["M9", 206.080, 153.000], ["M9", 206.080, 155.000], ["M9", 206.080, 157.000], ["M9", 206.080, 159.000], ["M9", 206.080, 161.000], ["M9", 206.080, 163.000], ["M9", 206.080, 165.000], ["M9", 206.080, 167.000], ["M9", 206.080, 193.000], ["M9", 206.080, 195.000], ["M9", 206.080, 197.000], ["M9", 206.080, 199.000], ["M9", 206.080, 201.000], ["M9", 206.080, 203.000], ["M9", 206.080, 205.000], ["M9", 206.080, 207.000], ["M9", 246.080, 33.000], ["M9", 246.080, 35.000], ["M9", 246.080, 37.000], ["M9", 246.080, 39.000], ["M9", 246.080, 41.000], ["M9", 246.080, 43.000], ["M9", 246.080, 45.000], ["M9", 246.080, 47.000], ["M9", 246.080, 73.000], ["M9", 246.080, 75.000], ["M9", 246.080, 77.000], ["M9", 246.080, 79.000], ["M9", 246.080, 81.000], ["M9", 246.080, 83.000], ["M9", 246.080, 85.000], ["M9", 246.080, 87.000], ["M9", 246.080, 113.000], ["M9", 246.080, 115.000], ["M9", 246.080, 117.000], ["M9", 246.080, 119.000], ["M9", 246.080, 121.000], ["M9", 246.080, 123.000], ["M9", 246.080, 125.000], ["M9", 246.080, 127.000], ["M9", 246.080, 153.000], ["M9", 246.080, 155.000], ["M9", 246.080, 157.000], ["M9", 246.080, 159.000], ["M9", 246.080, 161.000], ["M9", 246.080, 163.000], ["M9", 246.080, 165.000], ["M9", 246.080, 167.000], ["M9", 246.080, 193.000], ["M9", 246.080, 195.000], ["M9", 246.080, 197.000], ["M9", 246.080, 199.000], ["M9", 246.080, 201.000], ["M9", 246.080, 203.000], ["M9", 246.080, 205.000], ["M9", 246.080, 207.000], ["M9", 286.080, 33.000], ["M9", 286.080, 35.000], ["M9", 286.080, 37.000], ["M9", 286.080, 39.000], ["M9", 286.080, 41.000], ["M9", 286.080, 43.000], ["M9", 286.080, 45.000], ["M9", 286.080, 47.000], ["M9", 286.080, 73.000], ["M9", 286.080, 75.000], ["M9", 286.080, 77.000], ["M9", 286.080, 79.000], ["M9", 286.080, 81.000], ["M9", 286.080, 83.000], ["M9", 286.080, 85.000], ["M9", 286.080, 87.000], ["M9", 286.080, 113.000], ["M9", 286.080, 115.000], ["M9", 286.080, 117.000], ["M9", 286.080, 119.000], ["M9", 286.080, 121.000], ["M9", 286.080, 123.000], ["M9", 286.080, 125.000], ["M9", 286.080, 127.000], ["M9", 286.080, 153.000], ["M9", 286.080, 155.000], ["M9", 286.080, 157.000], ["M9", 286.080, 159.000], ["M9", 286.080, 161.000], ["M9", 286.080, 163.000], ["M9", 286.080, 165.000], ["M9", 286.080, 167.000], ["M9", 286.080, 193.000], ["M9", 286.080, 195.000], ["M9", 286.080, 197.000], ["M9", 286.080, 199.000], ["M9", 286.080, 201.000], ["M9", 286.080, 203.000], ["M9", 286.080, 205.000], ["M9", 286.080, 207.000], ["M9", 326.080, 33.000], ["M9", 326.080, 35.000], ["M9", 326.080, 37.000], ["M9", 326.080, 39.000], ["M9", 326.080, 41.000], ["M9", 326.080, 43.000], ["M9", 326.080, 45.000], ["M9", 326.080, 47.000], ["M9", 326.080, 73.000], ["M9", 326.080, 75.000], ["M9", 326.080, 77.000], ["M9", 326.080, 79.000], ["M9", 326.080, 81.000], ["M9", 326.080, 83.000], ["M9", 326.080, 85.000], ["M9", 326.080, 87.000], ["M9", 326.080, 113.000], ["M9", 326.080, 115.000], ["M9", 326.080, 117.000], ["M9", 326.080, 119.000], ["M9", 326.080, 121.000], ["M9", 326.080, 123.000], ["M9", 326.080, 125.000], ["M9", 326.080, 127.000], ["M9", 326.080, 153.000], ["M9", 326.080, 155.000], ["M9", 326.080, 157.000], ["M9", 326.080, 159.000], ["M9", 326.080, 161.000], ["M9", 326.080, 163.000], ["M9", 326.080, 165.000], ["M9", 326.080, 167.000], ["M9", 326.080, 193.000], ["M9", 326.080, 195.000], ["M9", 326.080, 197.000], ["M9", 326.080, 199.000], ["M9", 326.080, 201.000], ["M9", 326.080, 203.000], ["M9", 326.080, 205.000], ["M9", 326.080, 207.000], ["M9", 366.080, 33.000], ["M9", 366.080, 35.000], ["M9", 366.080, 37.000], ["M9", 366.080, 39.000], ["M9", 366.080, 41.000], ["M9", 366.080, 43.000], ["M9", 366.080, 45.000], ["M9", 366.080, 47.000], ["M9", 366.080, 73.000], ["M9", 366.080, 75.000], ["M9", 366.080, 77.000], ["M9", 366.080, 79.000], ["M9", 366.080, 81.000], ["M9", 366.080, 83.000], ["M9", 366.080, 85.000], ["M9", 366.080, 87.000], ["M9", 366.080, 113.000], ["M9", 366.080, 115.000], ["M9", 366.080, 117.000], ["M9", 366.080, 119.000], ["M9", 366.080, 121.000], ["M9", 366.080, 123.000], ["M9", 366.080, 125.000], ["M9", 366.080, 127.000], ["M9", 366.080, 153.000], ["M9", 366.080, 155.000], ["M9", 366.080, 157.000], ["M9", 366.080, 159.000], ["M9", 366.080, 161.000], ["M9", 366.080, 163.000], ["M9", 366.080, 165.000], ["M9", 366.080, 167.000], ["M9", 366.080, 193.000], ["M9", 366.080, 195.000], ["M9", 366.080, 197.000], ["M9", 366.080, 199.000], ["M9", 366.080, 201.000], ["M9", 366.080, 203.000], ["M9", 366.080, 205.000], ["M9", 366.080, 207.000], ["M9", 406.080, 33.000], ["M9", 406.080, 35.000], ["M9", 406.080, 37.000], ["M9", 406.080, 39.000], ["M9", 406.080, 41.000], ["M9", 406.080, 43.000], ["M9", 406.080, 45.000], ["M9", 406.080, 47.000], ["M9", 406.080, 73.000], ["M9", 406.080, 75.000], ["M9", 406.080, 77.000], ["M9", 406.080, 79.000], ["M9", 406.080, 81.000], ["M9", 406.080, 83.000], ["M9", 406.080, 85.000], ["M9", 406.080, 87.000], ["M9", 406.080, 113.000], ["M9", 406.080, 115.000], ["M9", 406.080, 117.000], ["M9", 406.080, 119.000], ["M9", 406.080, 121.000], ["M9", 406.080, 123.000], ["M9", 406.080, 125.000], ["M9", 406.080, 127.000], ["M9", 406.080, 153.000], ["M9", 406.080, 155.000], ["M9", 406.080, 157.000], ["M9", 406.080, 159.000], ["M9", 406.080, 161.000], ["M9", 406.080, 163.000], ["M9", 406.080, 165.000], ["M9", 406.080, 167.000], ["M9", 406.080, 193.000], ["M9", 406.080, 195.000], ["M9", 406.080, 197.000], ["M9", 406.080, 199.000], ["M9", 406.080, 201.000], ["M9", 406.080, 203.000], ["M9", 406.080, 205.000], ["M9", 406.080, 207.000], ["M9", 446.080, 33.000], ["M9", 446.080, 35.000], ["M9", 446.080, 37.000], ["M9", 446.080, 39.000], ["M9", 446.080, 41.000], ["M9", 446.080, 43.000], ["M9", 446.080, 45.000], ["M9", 446.080, 47.000], ["M9", 446.080, 73.000], ["M9", 446.080, 75.000], ["M9", 446.080, 77.000], ["M9", 446.080, 79.000], ["M9", 446.080, 81.000], ["M9", 446.080, 83.000], ["M9", 446.080, 85.000], ["M9", 446.080, 87.000], ["M9", 446.080, 113.000], ["M9", 446.080, 115.000], ["M9", 446.080, 117.000], ["M9", 446.080, 119.000], ["M9", 446.080, 121.000], ["M9", 446.080, 123.000], ["M9", 446.080, 125.000], ["M9", 446.080, 127.000], ["M9", 446.080, 153.000], ["M9", 446.080, 155.000], ["M9", 446.080, 157.000], ["M9", 446.080, 159.000], ["M9", 446.080, 161.000], ["M9", 446.080, 163.000], ["M9", 446.080, 165.000], ["M9", 446.080, 167.000], ["M9", 446.080, 193.000], ["M9", 446.080, 195.000], ["M9", 446.080, 197.000], ["M9", 446.080, 199.000], ["M9", 446.080, 201.000], ["M9", 446.080, 203.000], ["M9", 446.080, 205.000], ["M9", 446.080, 207.000]]
