# Bump sources of the top grid. Written by make power-sources from the report of
# flow/top_grid_straps.tcl; do not edit.
[power]
sources.VDD = [
  ["M9", 21.400, 15.000],
  ["M9", 21.400, 16.000],
  ["M9", 21.400, 17.000],
  ["M9", 21.400, 18.000],
  ["M9", 21.400, 19.000],
  ["M9", 21.400, 20.000],
  ["M9", 21.400, 21.000],
  ["M9", 21.400, 22.000],
  ["M9", 21.400, 23.000],
  ["M9", 21.400, 24.000],
  ["M9", 21.400, 25.000],
  ["M9", 21.400, 75.000],
  ["M9", 21.400, 76.000],
  ["M9", 21.400, 77.000],
  ["M9", 21.400, 78.000],
  ["M9", 21.400, 79.000],
  ["M9", 21.400, 80.000],
  ["M9", 21.400, 81.000],
  ["M9", 21.400, 82.000],
  ["M9", 21.400, 83.000],
  ["M9", 21.400, 84.000],
  ["M9", 21.400, 85.000],
  ["M9", 21.400, 135.000],
  ["M9", 21.400, 136.000],
  ["M9", 21.400, 137.000],
  ["M9", 21.400, 138.000],
  ["M9", 21.400, 139.000],
  ["M9", 21.400, 140.000],
  ["M9", 21.400, 141.000],
  ["M9", 21.400, 142.000],
  ["M9", 21.400, 143.000],
  ["M9", 21.400, 144.000],
  ["M9", 21.400, 145.000],
  ["M9", 21.400, 195.000],
  ["M9", 21.400, 196.000],
  ["M9", 21.400, 197.000],
  ["M9", 21.400, 198.000],
  ["M9", 21.400, 199.000],
  ["M9", 21.400, 200.000],
  ["M9", 21.400, 201.000],
  ["M9", 21.400, 202.000],
  ["M9", 21.400, 203.000],
  ["M9", 21.400, 204.000],
  ["M9", 21.400, 205.000],
  ["M9", 51.400, 45.000],
  ["M9", 51.400, 46.000],
  ["M9", 51.400, 47.000],
  ["M9", 51.400, 48.000],
  ["M9", 51.400, 49.000],
  ["M9", 51.400, 50.000],
  ["M9", 51.400, 51.000],
  ["M9", 51.400, 52.000],
  ["M9", 51.400, 53.000],
  ["M9", 51.400, 54.000],
  ["M9", 51.400, 55.000],
  ["M9", 51.400, 105.000],
  ["M9", 51.400, 106.000],
  ["M9", 51.400, 107.000],
  ["M9", 51.400, 108.000],
  ["M9", 51.400, 109.000],
  ["M9", 51.400, 110.000],
  ["M9", 51.400, 111.000],
  ["M9", 51.400, 112.000],
  ["M9", 51.400, 113.000],
  ["M9", 51.400, 114.000],
  ["M9", 51.400, 115.000],
  ["M9", 51.400, 165.000],
  ["M9", 51.400, 166.000],
  ["M9", 51.400, 167.000],
  ["M9", 51.400, 168.000],
  ["M9", 51.400, 169.000],
  ["M9", 51.400, 170.000],
  ["M9", 51.400, 171.000],
  ["M9", 51.400, 172.000],
  ["M9", 51.400, 173.000],
  ["M9", 51.400, 174.000],
  ["M9", 51.400, 175.000],
  ["M9", 81.400, 15.000],
  ["M9", 81.400, 16.000],
  ["M9", 81.400, 17.000],
  ["M9", 81.400, 18.000],
  ["M9", 81.400, 19.000],
  ["M9", 81.400, 20.000],
  ["M9", 81.400, 21.000],
  ["M9", 81.400, 22.000],
  ["M9", 81.400, 23.000],
  ["M9", 81.400, 24.000],
  ["M9", 81.400, 25.000],
  ["M9", 81.400, 75.000],
  ["M9", 81.400, 76.000],
  ["M9", 81.400, 77.000],
  ["M9", 81.400, 78.000],
  ["M9", 81.400, 79.000],
  ["M9", 81.400, 80.000],
  ["M9", 81.400, 81.000],
  ["M9", 81.400, 82.000],
  ["M9", 81.400, 83.000],
  ["M9", 81.400, 84.000],
  ["M9", 81.400, 85.000],
  ["M9", 81.400, 135.000],
  ["M9", 81.400, 136.000],
  ["M9", 81.400, 137.000],
  ["M9", 81.400, 138.000],
  ["M9", 81.400, 139.000],
  ["M9", 81.400, 140.000],
  ["M9", 81.400, 141.000],
  ["M9", 81.400, 142.000],
  ["M9", 81.400, 143.000],
  ["M9", 81.400, 144.000],
  ["M9", 81.400, 145.000],
  ["M9", 81.400, 195.000],
  ["M9", 81.400, 196.000],
  ["M9", 81.400, 197.000],
  ["M9", 81.400, 198.000],
  ["M9", 81.400, 199.000],
  ["M9", 81.400, 200.000],
  ["M9", 81.400, 201.000],
  ["M9", 81.400, 202.000],
  ["M9", 81.400, 203.000],
  ["M9", 81.400, 204.000],
  ["M9", 81.400, 205.000],
  ["M9", 111.400, 45.000],
  ["M9", 111.400, 46.000],
  ["M9", 111.400, 47.000],
  ["M9", 111.400, 48.000],
  ["M9", 111.400, 49.000],
  ["M9", 111.400, 50.000],
  ["M9", 111.400, 51.000],
  ["M9", 111.400, 52.000],
  ["M9", 111.400, 53.000],
  ["M9", 111.400, 54.000],
  ["M9", 111.400, 55.000],
  ["M9", 111.400, 105.000],
  ["M9", 111.400, 106.000],
  ["M9", 111.400, 107.000],
  ["M9", 111.400, 108.000],
  ["M9", 111.400, 109.000],
  ["M9", 111.400, 110.000],
  ["M9", 111.400, 111.000],
  ["M9", 111.400, 112.000],
  ["M9", 111.400, 113.000],
  ["M9", 111.400, 114.000],
  ["M9", 111.400, 115.000],
  ["M9", 111.400, 165.000],
  ["M9", 111.400, 166.000],
  ["M9", 111.400, 167.000],
  ["M9", 111.400, 168.000],
  ["M9", 111.400, 169.000],
  ["M9", 111.400, 170.000],
  ["M9", 111.400, 171.000],
  ["M9", 111.400, 172.000],
  ["M9", 111.400, 173.000],
  ["M9", 111.400, 174.000],
  ["M9", 111.400, 175.000],
  ["M9", 141.400, 15.000],
  ["M9", 141.400, 16.000],
  ["M9", 141.400, 17.000],
  ["M9", 141.400, 18.000],
  ["M9", 141.400, 19.000],
  ["M9", 141.400, 20.000],
  ["M9", 141.400, 21.000],
  ["M9", 141.400, 22.000],
  ["M9", 141.400, 23.000],
  ["M9", 141.400, 24.000],
  ["M9", 141.400, 25.000],
  ["M9", 141.400, 75.000],
  ["M9", 141.400, 76.000],
  ["M9", 141.400, 77.000],
  ["M9", 141.400, 78.000],
  ["M9", 141.400, 79.000],
  ["M9", 141.400, 80.000],
  ["M9", 141.400, 81.000],
  ["M9", 141.400, 82.000],
  ["M9", 141.400, 83.000],
  ["M9", 141.400, 84.000],
  ["M9", 141.400, 85.000],
  ["M9", 141.400, 135.000],
  ["M9", 141.400, 136.000],
  ["M9", 141.400, 137.000],
  ["M9", 141.400, 138.000],
  ["M9", 141.400, 139.000],
  ["M9", 141.400, 140.000],
  ["M9", 141.400, 141.000],
  ["M9", 141.400, 142.000],
  ["M9", 141.400, 143.000],
  ["M9", 141.400, 144.000],
  ["M9", 141.400, 145.000],
  ["M9", 141.400, 195.000],
  ["M9", 141.400, 196.000],
  ["M9", 141.400, 197.000],
  ["M9", 141.400, 198.000],
  ["M9", 141.400, 199.000],
  ["M9", 141.400, 200.000],
  ["M9", 141.400, 201.000],
  ["M9", 141.400, 202.000],
  ["M9", 141.400, 203.000],
  ["M9", 141.400, 204.000],
  ["M9", 141.400, 205.000],
  ["M9", 171.400, 45.000],
  ["M9", 171.400, 46.000],
  ["M9", 171.400, 47.000],
  ["M9", 171.400, 48.000],
  ["M9", 171.400, 49.000],
  ["M9", 171.400, 50.000],
  ["M9", 171.400, 51.000],
  ["M9", 171.400, 52.000],
  ["M9", 171.400, 53.000],
  ["M9", 171.400, 54.000],
  ["M9", 171.400, 55.000],
  ["M9", 171.400, 105.000],
  ["M9", 171.400, 106.000],
  ["M9", 171.400, 107.000],
  ["M9", 171.400, 108.000],
  ["M9", 171.400, 109.000],
  ["M9", 171.400, 110.000],
  ["M9", 171.400, 111.000],
  ["M9", 171.400, 112.000],
  ["M9", 171.400, 113.000],
  ["M9", 171.400, 114.000],
  ["M9", 171.400, 115.000],
  ["M9", 171.400, 165.000],
  ["M9", 171.400, 166.000],
  ["M9", 171.400, 167.000],
  ["M9", 171.400, 168.000],
  ["M9", 171.400, 169.000],
  ["M9", 171.400, 170.000],
  ["M9", 171.400, 171.000],
  ["M9", 171.400, 172.000],
  ["M9", 171.400, 173.000],
  ["M9", 171.400, 174.000],
  ["M9", 171.400, 175.000],
  ["M9", 201.400, 15.000],
  ["M9", 201.400, 16.000],
  ["M9", 201.400, 17.000],
  ["M9", 201.400, 18.000],
  ["M9", 201.400, 19.000],
  ["M9", 201.400, 20.000],
  ["M9", 201.400, 21.000],
  ["M9", 201.400, 22.000],
  ["M9", 201.400, 23.000],
  ["M9", 201.400, 24.000],
  ["M9", 201.400, 25.000],
  ["M9", 201.400, 75.000],
  ["M9", 201.400, 76.000],
  ["M9", 201.400, 77.000],
  ["M9", 201.400, 78.000],
  ["M9", 201.400, 79.000],
  ["M9", 201.400, 80.000],
  ["M9", 201.400, 81.000],
  ["M9", 201.400, 82.000],
  ["M9", 201.400, 83.000],
  ["M9", 201.400, 84.000],
  ["M9", 201.400, 85.000],
  ["M9", 201.400, 135.000],
  ["M9", 201.400, 136.000],
  ["M9", 201.400, 137.000],
  ["M9", 201.400, 138.000],
  ["M9", 201.400, 139.000],
  ["M9", 201.400, 140.000],
  ["M9", 201.400, 141.000],
  ["M9", 201.400, 142.000],
  ["M9", 201.400, 143.000],
  ["M9", 201.400, 144.000],
  ["M9", 201.400, 145.000],
  ["M9", 201.400, 195.000],
  ["M9", 201.400, 196.000],
  ["M9", 201.400, 197.000],
  ["M9", 201.400, 198.000],
  ["M9", 201.400, 199.000],
  ["M9", 201.400, 200.000],
  ["M9", 201.400, 201.000],
  ["M9", 201.400, 202.000],
  ["M9", 201.400, 203.000],
  ["M9", 201.400, 204.000],
  ["M9", 201.400, 205.000],
  ["M9", 231.400, 45.000],
  ["M9", 231.400, 46.000],
  ["M9", 231.400, 47.000],
  ["M9", 231.400, 48.000],
  ["M9", 231.400, 49.000],
  ["M9", 231.400, 50.000],
  ["M9", 231.400, 51.000],
  ["M9", 231.400, 52.000],
  ["M9", 231.400, 53.000],
  ["M9", 231.400, 54.000],
  ["M9", 231.400, 55.000],
  ["M9", 231.400, 105.000],
  ["M9", 231.400, 106.000],
  ["M9", 231.400, 107.000],
  ["M9", 231.400, 108.000],
  ["M9", 231.400, 109.000],
  ["M9", 231.400, 110.000],
  ["M9", 231.400, 111.000],
  ["M9", 231.400, 112.000],
  ["M9", 231.400, 113.000],
  ["M9", 231.400, 114.000],
  ["M9", 231.400, 115.000],
  ["M9", 231.400, 165.000],
  ["M9", 231.400, 166.000],
  ["M9", 231.400, 167.000],
  ["M9", 231.400, 168.000],
  ["M9", 231.400, 169.000],
  ["M9", 231.400, 170.000],
  ["M9", 231.400, 171.000],
  ["M9", 231.400, 172.000],
  ["M9", 231.400, 173.000],
  ["M9", 231.400, 174.000],
  ["M9", 231.400, 175.000],
  ["M9", 261.400, 15.000],
  ["M9", 261.400, 16.000],
  ["M9", 261.400, 17.000],
  ["M9", 261.400, 18.000],
  ["M9", 261.400, 19.000],
  ["M9", 261.400, 20.000],
  ["M9", 261.400, 21.000],
  ["M9", 261.400, 22.000],
  ["M9", 261.400, 23.000],
  ["M9", 261.400, 24.000],
  ["M9", 261.400, 25.000],
  ["M9", 261.400, 75.000],
  ["M9", 261.400, 76.000],
  ["M9", 261.400, 77.000],
  ["M9", 261.400, 78.000],
  ["M9", 261.400, 79.000],
  ["M9", 261.400, 80.000],
  ["M9", 261.400, 81.000],
  ["M9", 261.400, 82.000],
  ["M9", 261.400, 83.000],
  ["M9", 261.400, 84.000],
  ["M9", 261.400, 85.000],
  ["M9", 261.400, 135.000],
  ["M9", 261.400, 136.000],
  ["M9", 261.400, 137.000],
  ["M9", 261.400, 138.000],
  ["M9", 261.400, 139.000],
  ["M9", 261.400, 140.000],
  ["M9", 261.400, 141.000],
  ["M9", 261.400, 142.000],
  ["M9", 261.400, 143.000],
  ["M9", 261.400, 144.000],
  ["M9", 261.400, 145.000],
  ["M9", 261.400, 195.000],
  ["M9", 261.400, 196.000],
  ["M9", 261.400, 197.000],
  ["M9", 261.400, 198.000],
  ["M9", 261.400, 199.000],
  ["M9", 261.400, 200.000],
  ["M9", 261.400, 201.000],
  ["M9", 261.400, 202.000],
  ["M9", 261.400, 203.000],
  ["M9", 261.400, 204.000],
  ["M9", 261.400, 205.000],
  ["M9", 291.400, 45.000],
  ["M9", 291.400, 46.000],
  ["M9", 291.400, 47.000],
  ["M9", 291.400, 48.000],
  ["M9", 291.400, 49.000],
  ["M9", 291.400, 50.000],
  ["M9", 291.400, 51.000],
  ["M9", 291.400, 52.000],
  ["M9", 291.400, 53.000],
  ["M9", 291.400, 54.000],
  ["M9", 291.400, 55.000],
  ["M9", 291.400, 105.000],
  ["M9", 291.400, 106.000],
  ["M9", 291.400, 107.000],
  ["M9", 291.400, 108.000],
  ["M9", 291.400, 109.000],
  ["M9", 291.400, 110.000],
  ["M9", 291.400, 111.000],
  ["M9", 291.400, 112.000],
  ["M9", 291.400, 113.000],
  ["M9", 291.400, 114.000],
  ["M9", 291.400, 115.000],
  ["M9", 291.400, 165.000],
  ["M9", 291.400, 166.000],
  ["M9", 291.400, 167.000],
  ["M9", 291.400, 168.000],
  ["M9", 291.400, 169.000],
  ["M9", 291.400, 170.000],
  ["M9", 291.400, 171.000],
  ["M9", 291.400, 172.000],
  ["M9", 291.400, 173.000],
  ["M9", 291.400, 174.000],
  ["M9", 291.400, 175.000],
]
sources.VSS = [
  ["M9", 18.600, 45.000],
  ["M9", 18.600, 46.000],
  ["M9", 18.600, 47.000],
  ["M9", 18.600, 48.000],
  ["M9", 18.600, 49.000],
  ["M9", 18.600, 50.000],
  ["M9", 18.600, 51.000],
  ["M9", 18.600, 52.000],
  ["M9", 18.600, 53.000],
  ["M9", 18.600, 54.000],
  ["M9", 18.600, 55.000],
  ["M9", 18.600, 105.000],
  ["M9", 18.600, 106.000],
  ["M9", 18.600, 107.000],
  ["M9", 18.600, 108.000],
  ["M9", 18.600, 109.000],
  ["M9", 18.600, 110.000],
  ["M9", 18.600, 111.000],
  ["M9", 18.600, 112.000],
  ["M9", 18.600, 113.000],
  ["M9", 18.600, 114.000],
  ["M9", 18.600, 115.000],
  ["M9", 18.600, 165.000],
  ["M9", 18.600, 166.000],
  ["M9", 18.600, 167.000],
  ["M9", 18.600, 168.000],
  ["M9", 18.600, 169.000],
  ["M9", 18.600, 170.000],
  ["M9", 18.600, 171.000],
  ["M9", 18.600, 172.000],
  ["M9", 18.600, 173.000],
  ["M9", 18.600, 174.000],
  ["M9", 18.600, 175.000],
  ["M9", 48.600, 15.000],
  ["M9", 48.600, 16.000],
  ["M9", 48.600, 17.000],
  ["M9", 48.600, 18.000],
  ["M9", 48.600, 19.000],
  ["M9", 48.600, 20.000],
  ["M9", 48.600, 21.000],
  ["M9", 48.600, 22.000],
  ["M9", 48.600, 23.000],
  ["M9", 48.600, 24.000],
  ["M9", 48.600, 25.000],
  ["M9", 48.600, 75.000],
  ["M9", 48.600, 76.000],
  ["M9", 48.600, 77.000],
  ["M9", 48.600, 78.000],
  ["M9", 48.600, 79.000],
  ["M9", 48.600, 80.000],
  ["M9", 48.600, 81.000],
  ["M9", 48.600, 82.000],
  ["M9", 48.600, 83.000],
  ["M9", 48.600, 84.000],
  ["M9", 48.600, 85.000],
  ["M9", 48.600, 135.000],
  ["M9", 48.600, 136.000],
  ["M9", 48.600, 137.000],
  ["M9", 48.600, 138.000],
  ["M9", 48.600, 139.000],
  ["M9", 48.600, 140.000],
  ["M9", 48.600, 141.000],
  ["M9", 48.600, 142.000],
  ["M9", 48.600, 143.000],
  ["M9", 48.600, 144.000],
  ["M9", 48.600, 145.000],
  ["M9", 48.600, 195.000],
  ["M9", 48.600, 196.000],
  ["M9", 48.600, 197.000],
  ["M9", 48.600, 198.000],
  ["M9", 48.600, 199.000],
  ["M9", 48.600, 200.000],
  ["M9", 48.600, 201.000],
  ["M9", 48.600, 202.000],
  ["M9", 48.600, 203.000],
  ["M9", 48.600, 204.000],
  ["M9", 48.600, 205.000],
  ["M9", 78.600, 45.000],
  ["M9", 78.600, 46.000],
  ["M9", 78.600, 47.000],
  ["M9", 78.600, 48.000],
  ["M9", 78.600, 49.000],
  ["M9", 78.600, 50.000],
  ["M9", 78.600, 51.000],
  ["M9", 78.600, 52.000],
  ["M9", 78.600, 53.000],
  ["M9", 78.600, 54.000],
  ["M9", 78.600, 55.000],
  ["M9", 78.600, 105.000],
  ["M9", 78.600, 106.000],
  ["M9", 78.600, 107.000],
  ["M9", 78.600, 108.000],
  ["M9", 78.600, 109.000],
  ["M9", 78.600, 110.000],
  ["M9", 78.600, 111.000],
  ["M9", 78.600, 112.000],
  ["M9", 78.600, 113.000],
  ["M9", 78.600, 114.000],
  ["M9", 78.600, 115.000],
  ["M9", 78.600, 165.000],
  ["M9", 78.600, 166.000],
  ["M9", 78.600, 167.000],
  ["M9", 78.600, 168.000],
  ["M9", 78.600, 169.000],
  ["M9", 78.600, 170.000],
  ["M9", 78.600, 171.000],
  ["M9", 78.600, 172.000],
  ["M9", 78.600, 173.000],
  ["M9", 78.600, 174.000],
  ["M9", 78.600, 175.000],
  ["M9", 108.600, 15.000],
  ["M9", 108.600, 16.000],
  ["M9", 108.600, 17.000],
  ["M9", 108.600, 18.000],
  ["M9", 108.600, 19.000],
  ["M9", 108.600, 20.000],
  ["M9", 108.600, 21.000],
  ["M9", 108.600, 22.000],
  ["M9", 108.600, 23.000],
  ["M9", 108.600, 24.000],
  ["M9", 108.600, 25.000],
  ["M9", 108.600, 75.000],
  ["M9", 108.600, 76.000],
  ["M9", 108.600, 77.000],
  ["M9", 108.600, 78.000],
  ["M9", 108.600, 79.000],
  ["M9", 108.600, 80.000],
  ["M9", 108.600, 81.000],
  ["M9", 108.600, 82.000],
  ["M9", 108.600, 83.000],
  ["M9", 108.600, 84.000],
  ["M9", 108.600, 85.000],
  ["M9", 108.600, 135.000],
  ["M9", 108.600, 136.000],
  ["M9", 108.600, 137.000],
  ["M9", 108.600, 138.000],
  ["M9", 108.600, 139.000],
  ["M9", 108.600, 140.000],
  ["M9", 108.600, 141.000],
  ["M9", 108.600, 142.000],
  ["M9", 108.600, 143.000],
  ["M9", 108.600, 144.000],
  ["M9", 108.600, 145.000],
  ["M9", 108.600, 195.000],
  ["M9", 108.600, 196.000],
  ["M9", 108.600, 197.000],
  ["M9", 108.600, 198.000],
  ["M9", 108.600, 199.000],
  ["M9", 108.600, 200.000],
  ["M9", 108.600, 201.000],
  ["M9", 108.600, 202.000],
  ["M9", 108.600, 203.000],
  ["M9", 108.600, 204.000],
  ["M9", 108.600, 205.000],
  ["M9", 138.600, 45.000],
  ["M9", 138.600, 46.000],
  ["M9", 138.600, 47.000],
  ["M9", 138.600, 48.000],
  ["M9", 138.600, 49.000],
  ["M9", 138.600, 50.000],
  ["M9", 138.600, 51.000],
  ["M9", 138.600, 52.000],
  ["M9", 138.600, 53.000],
  ["M9", 138.600, 54.000],
  ["M9", 138.600, 55.000],
  ["M9", 138.600, 105.000],
  ["M9", 138.600, 106.000],
  ["M9", 138.600, 107.000],
  ["M9", 138.600, 108.000],
  ["M9", 138.600, 109.000],
  ["M9", 138.600, 110.000],
  ["M9", 138.600, 111.000],
  ["M9", 138.600, 112.000],
  ["M9", 138.600, 113.000],
  ["M9", 138.600, 114.000],
  ["M9", 138.600, 115.000],
  ["M9", 138.600, 165.000],
  ["M9", 138.600, 166.000],
  ["M9", 138.600, 167.000],
  ["M9", 138.600, 168.000],
  ["M9", 138.600, 169.000],
  ["M9", 138.600, 170.000],
  ["M9", 138.600, 171.000],
  ["M9", 138.600, 172.000],
  ["M9", 138.600, 173.000],
  ["M9", 138.600, 174.000],
  ["M9", 138.600, 175.000],
  ["M9", 168.600, 15.000],
  ["M9", 168.600, 16.000],
  ["M9", 168.600, 17.000],
  ["M9", 168.600, 18.000],
  ["M9", 168.600, 19.000],
  ["M9", 168.600, 20.000],
  ["M9", 168.600, 21.000],
  ["M9", 168.600, 22.000],
  ["M9", 168.600, 23.000],
  ["M9", 168.600, 24.000],
  ["M9", 168.600, 25.000],
  ["M9", 168.600, 75.000],
  ["M9", 168.600, 76.000],
  ["M9", 168.600, 77.000],
  ["M9", 168.600, 78.000],
  ["M9", 168.600, 79.000],
  ["M9", 168.600, 80.000],
  ["M9", 168.600, 81.000],
  ["M9", 168.600, 82.000],
  ["M9", 168.600, 83.000],
  ["M9", 168.600, 84.000],
  ["M9", 168.600, 85.000],
  ["M9", 168.600, 135.000],
  ["M9", 168.600, 136.000],
  ["M9", 168.600, 137.000],
  ["M9", 168.600, 138.000],
  ["M9", 168.600, 139.000],
  ["M9", 168.600, 140.000],
  ["M9", 168.600, 141.000],
  ["M9", 168.600, 142.000],
  ["M9", 168.600, 143.000],
  ["M9", 168.600, 144.000],
  ["M9", 168.600, 145.000],
  ["M9", 168.600, 195.000],
  ["M9", 168.600, 196.000],
  ["M9", 168.600, 197.000],
  ["M9", 168.600, 198.000],
  ["M9", 168.600, 199.000],
  ["M9", 168.600, 200.000],
  ["M9", 168.600, 201.000],
  ["M9", 168.600, 202.000],
  ["M9", 168.600, 203.000],
  ["M9", 168.600, 204.000],
  ["M9", 168.600, 205.000],
  ["M9", 198.600, 45.000],
  ["M9", 198.600, 46.000],
  ["M9", 198.600, 47.000],
  ["M9", 198.600, 48.000],
  ["M9", 198.600, 49.000],
  ["M9", 198.600, 50.000],
  ["M9", 198.600, 51.000],
  ["M9", 198.600, 52.000],
  ["M9", 198.600, 53.000],
  ["M9", 198.600, 54.000],
  ["M9", 198.600, 55.000],
  ["M9", 198.600, 105.000],
  ["M9", 198.600, 106.000],
  ["M9", 198.600, 107.000],
  ["M9", 198.600, 108.000],
  ["M9", 198.600, 109.000],
  ["M9", 198.600, 110.000],
  ["M9", 198.600, 111.000],
  ["M9", 198.600, 112.000],
  ["M9", 198.600, 113.000],
  ["M9", 198.600, 114.000],
  ["M9", 198.600, 115.000],
  ["M9", 198.600, 165.000],
  ["M9", 198.600, 166.000],
  ["M9", 198.600, 167.000],
  ["M9", 198.600, 168.000],
  ["M9", 198.600, 169.000],
  ["M9", 198.600, 170.000],
  ["M9", 198.600, 171.000],
  ["M9", 198.600, 172.000],
  ["M9", 198.600, 173.000],
  ["M9", 198.600, 174.000],
  ["M9", 198.600, 175.000],
  ["M9", 228.600, 15.000],
  ["M9", 228.600, 16.000],
  ["M9", 228.600, 17.000],
  ["M9", 228.600, 18.000],
  ["M9", 228.600, 19.000],
  ["M9", 228.600, 20.000],
  ["M9", 228.600, 21.000],
  ["M9", 228.600, 22.000],
  ["M9", 228.600, 23.000],
  ["M9", 228.600, 24.000],
  ["M9", 228.600, 25.000],
  ["M9", 228.600, 75.000],
  ["M9", 228.600, 76.000],
  ["M9", 228.600, 77.000],
  ["M9", 228.600, 78.000],
  ["M9", 228.600, 79.000],
  ["M9", 228.600, 80.000],
  ["M9", 228.600, 81.000],
  ["M9", 228.600, 82.000],
  ["M9", 228.600, 83.000],
  ["M9", 228.600, 84.000],
  ["M9", 228.600, 85.000],
  ["M9", 228.600, 135.000],
  ["M9", 228.600, 136.000],
  ["M9", 228.600, 137.000],
  ["M9", 228.600, 138.000],
  ["M9", 228.600, 139.000],
  ["M9", 228.600, 140.000],
  ["M9", 228.600, 141.000],
  ["M9", 228.600, 142.000],
  ["M9", 228.600, 143.000],
  ["M9", 228.600, 144.000],
  ["M9", 228.600, 145.000],
  ["M9", 228.600, 195.000],
  ["M9", 228.600, 196.000],
  ["M9", 228.600, 197.000],
  ["M9", 228.600, 198.000],
  ["M9", 228.600, 199.000],
  ["M9", 228.600, 200.000],
  ["M9", 228.600, 201.000],
  ["M9", 228.600, 202.000],
  ["M9", 228.600, 203.000],
  ["M9", 228.600, 204.000],
  ["M9", 228.600, 205.000],
  ["M9", 258.600, 45.000],
  ["M9", 258.600, 46.000],
  ["M9", 258.600, 47.000],
  ["M9", 258.600, 48.000],
  ["M9", 258.600, 49.000],
  ["M9", 258.600, 50.000],
  ["M9", 258.600, 51.000],
  ["M9", 258.600, 52.000],
  ["M9", 258.600, 53.000],
  ["M9", 258.600, 54.000],
  ["M9", 258.600, 55.000],
  ["M9", 258.600, 105.000],
  ["M9", 258.600, 106.000],
  ["M9", 258.600, 107.000],
  ["M9", 258.600, 108.000],
  ["M9", 258.600, 109.000],
  ["M9", 258.600, 110.000],
  ["M9", 258.600, 111.000],
  ["M9", 258.600, 112.000],
  ["M9", 258.600, 113.000],
  ["M9", 258.600, 114.000],
  ["M9", 258.600, 115.000],
  ["M9", 258.600, 165.000],
  ["M9", 258.600, 166.000],
  ["M9", 258.600, 167.000],
  ["M9", 258.600, 168.000],
  ["M9", 258.600, 169.000],
  ["M9", 258.600, 170.000],
  ["M9", 258.600, 171.000],
  ["M9", 258.600, 172.000],
  ["M9", 258.600, 173.000],
  ["M9", 258.600, 174.000],
  ["M9", 258.600, 175.000],
  ["M9", 288.600, 15.000],
  ["M9", 288.600, 16.000],
  ["M9", 288.600, 17.000],
  ["M9", 288.600, 18.000],
  ["M9", 288.600, 19.000],
  ["M9", 288.600, 20.000],
  ["M9", 288.600, 21.000],
  ["M9", 288.600, 22.000],
  ["M9", 288.600, 23.000],
  ["M9", 288.600, 24.000],
  ["M9", 288.600, 25.000],
  ["M9", 288.600, 75.000],
  ["M9", 288.600, 76.000],
  ["M9", 288.600, 77.000],
  ["M9", 288.600, 78.000],
  ["M9", 288.600, 79.000],
  ["M9", 288.600, 80.000],
  ["M9", 288.600, 81.000],
  ["M9", 288.600, 82.000],
  ["M9", 288.600, 83.000],
  ["M9", 288.600, 84.000],
  ["M9", 288.600, 85.000],
  ["M9", 288.600, 135.000],
  ["M9", 288.600, 136.000],
  ["M9", 288.600, 137.000],
  ["M9", 288.600, 138.000],
  ["M9", 288.600, 139.000],
  ["M9", 288.600, 140.000],
  ["M9", 288.600, 141.000],
  ["M9", 288.600, 142.000],
  ["M9", 288.600, 143.000],
  ["M9", 288.600, 144.000],
  ["M9", 288.600, 145.000],
  ["M9", 288.600, 195.000],
  ["M9", 288.600, 196.000],
  ["M9", 288.600, 197.000],
  ["M9", 288.600, 198.000],
  ["M9", 288.600, 199.000],
  ["M9", 288.600, 200.000],
  ["M9", 288.600, 201.000],
  ["M9", 288.600, 202.000],
  ["M9", 288.600, 203.000],
  ["M9", 288.600, 204.000],
  ["M9", 288.600, 205.000],
]
