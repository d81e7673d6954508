# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_4: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 20.824, 12.777], ["M6", 22.824, 12.777], ["M6", 24.824, 12.777], ["M6", 26.824, 12.777], ["M6", 28.824, 12.777], ["M6", 30.824, 12.777], ["M6", 32.824, 12.777], ["M6", 34.824, 12.777], ["M6", 36.824, 12.777], ["M6", 38.824, 12.777], ["M6", 40.824, 12.777], ["M6", 20.824, 7.377], ["M6", 22.824, 7.377], ["M6", 24.824, 7.377], ["M6", 26.824, 7.377], ["M6", 28.824, 7.377], ["M6", 30.824, 7.377], ["M6", 32.824, 7.377], ["M6", 34.824, 7.377], ["M6", 36.824, 7.377], ["M6", 38.824, 7.377], ["M6", 40.824, 7.377], ["M6", 20.824, 1.977], ["M6", 22.824, 1.977], ["M6", 24.824, 1.977], ["M6", 26.824, 1.977], ["M6", 28.824, 1.977], ["M6", 30.824, 1.977], ["M6", 32.824, 1.977], ["M6", 34.824, 1.977], ["M6", 36.824, 1.977], ["M6", 38.824, 1.977], ["M6", 40.824, 1.977], ["M6", 20.824, 109.977], ["M6", 22.824, 109.977], ["M6", 24.824, 109.977], ["M6", 26.824, 109.977], ["M6", 28.824, 109.977], ["M6", 30.824, 109.977], ["M6", 32.824, 109.977], ["M6", 34.824, 109.977], ["M6", 36.824, 109.977], ["M6", 38.824, 109.977], ["M6", 40.824, 109.977], ["M6", 20.824, 104.577], ["M6", 22.824, 104.577], ["M6", 24.824, 104.577], ["M6", 26.824, 104.577], ["M6", 28.824, 104.577], ["M6", 30.824, 104.577], ["M6", 32.824, 104.577], ["M6", 34.824, 104.577], ["M6", 36.824, 104.577], ["M6", 38.824, 104.577], ["M6", 40.824, 104.577], ["M6", 20.824, 99.177], ["M6", 22.824, 99.177], ["M6", 24.824, 99.177], ["M6", 26.824, 99.177], ["M6", 28.824, 99.177], ["M6", 30.824, 99.177], ["M6", 32.824, 99.177], ["M6", 34.824, 99.177], ["M6", 36.824, 99.177], ["M6", 38.824, 99.177], ["M6", 40.824, 99.177], ["M6", 70.824, 61.377], ["M6", 72.824, 61.377], ["M6", 74.824, 61.377], ["M6", 76.824, 61.377], ["M6", 78.824, 61.377], ["M6", 80.824, 61.377], ["M6", 70.824, 55.977], ["M6", 72.824, 55.977], ["M6", 74.824, 55.977], ["M6", 76.824, 55.977], ["M6", 78.824, 55.977], ["M6", 80.824, 55.977], ["M6", 70.824, 50.577], ["M6", 72.824, 50.577], ["M6", 74.824, 50.577], ["M6", 76.824, 50.577], ["M6", 78.824, 50.577], ["M6", 80.824, 50.577], ["M6", 70.824, 45.177], ["M6", 72.824, 45.177], ["M6", 74.824, 45.177], ["M6", 76.824, 45.177], ["M6", 78.824, 45.177], ["M6", 80.824, 45.177]]
sources.VSS = [["M6", 20.824, 60.993], ["M6", 22.824, 60.993], ["M6", 24.824, 60.993], ["M6", 26.824, 60.993], ["M6", 28.824, 60.993], ["M6", 30.824, 60.993], ["M6", 32.824, 60.993], ["M6", 34.824, 60.993], ["M6", 36.824, 60.993], ["M6", 38.824, 60.993], ["M6", 40.824, 60.993], ["M6", 20.824, 55.593], ["M6", 22.824, 55.593], ["M6", 24.824, 55.593], ["M6", 26.824, 55.593], ["M6", 28.824, 55.593], ["M6", 30.824, 55.593], ["M6", 32.824, 55.593], ["M6", 34.824, 55.593], ["M6", 36.824, 55.593], ["M6", 38.824, 55.593], ["M6", 40.824, 55.593], ["M6", 20.824, 50.193], ["M6", 22.824, 50.193], ["M6", 24.824, 50.193], ["M6", 26.824, 50.193], ["M6", 28.824, 50.193], ["M6", 30.824, 50.193], ["M6", 32.824, 50.193], ["M6", 34.824, 50.193], ["M6", 36.824, 50.193], ["M6", 38.824, 50.193], ["M6", 40.824, 50.193], ["M6", 70.824, 12.393], ["M6", 72.824, 12.393], ["M6", 74.824, 12.393], ["M6", 76.824, 12.393], ["M6", 78.824, 12.393], ["M6", 80.824, 12.393], ["M6", 70.824, 6.993], ["M6", 72.824, 6.993], ["M6", 74.824, 6.993], ["M6", 76.824, 6.993], ["M6", 78.824, 6.993], ["M6", 80.824, 6.993], ["M6", 70.824, 1.593], ["M6", 72.824, 1.593], ["M6", 74.824, 1.593], ["M6", 76.824, 1.593], ["M6", 78.824, 1.593], ["M6", 80.824, 1.593], ["M6", 70.824, 109.593], ["M6", 72.824, 109.593], ["M6", 74.824, 109.593], ["M6", 76.824, 109.593], ["M6", 78.824, 109.593], ["M6", 80.824, 109.593], ["M6", 70.824, 104.193], ["M6", 72.824, 104.193], ["M6", 74.824, 104.193], ["M6", 76.824, 104.193], ["M6", 78.824, 104.193], ["M6", 80.824, 104.193], ["M6", 70.824, 98.793], ["M6", 72.824, 98.793], ["M6", 74.824, 98.793], ["M6", 76.824, 98.793], ["M6", 78.824, 98.793], ["M6", 80.824, 98.793]]
