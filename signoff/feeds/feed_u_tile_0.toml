# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_0: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 24.872, 61.377], ["M6", 26.872, 61.377], ["M6", 28.872, 61.377], ["M6", 30.872, 61.377], ["M6", 32.872, 61.377], ["M6", 34.872, 61.377], ["M6", 36.872, 61.377], ["M6", 38.872, 61.377], ["M6", 40.872, 61.377], ["M6", 42.872, 61.377], ["M6", 44.872, 61.377], ["M6", 24.872, 55.977], ["M6", 26.872, 55.977], ["M6", 28.872, 55.977], ["M6", 30.872, 55.977], ["M6", 32.872, 55.977], ["M6", 34.872, 55.977], ["M6", 36.872, 55.977], ["M6", 38.872, 55.977], ["M6", 40.872, 55.977], ["M6", 42.872, 55.977], ["M6", 44.872, 55.977], ["M6", 24.872, 50.577], ["M6", 26.872, 50.577], ["M6", 28.872, 50.577], ["M6", 30.872, 50.577], ["M6", 32.872, 50.577], ["M6", 34.872, 50.577], ["M6", 36.872, 50.577], ["M6", 38.872, 50.577], ["M6", 40.872, 50.577], ["M6", 42.872, 50.577], ["M6", 44.872, 50.577], ["M6", 24.872, 45.177], ["M6", 26.872, 45.177], ["M6", 28.872, 45.177], ["M6", 30.872, 45.177], ["M6", 32.872, 45.177], ["M6", 34.872, 45.177], ["M6", 36.872, 45.177], ["M6", 38.872, 45.177], ["M6", 40.872, 45.177], ["M6", 42.872, 45.177], ["M6", 44.872, 45.177], ["M6", 74.872, 12.777], ["M6", 76.872, 12.777], ["M6", 78.872, 12.777], ["M6", 80.872, 12.777], ["M6", 74.872, 7.377], ["M6", 76.872, 7.377], ["M6", 78.872, 7.377], ["M6", 80.872, 7.377], ["M6", 74.872, 1.977], ["M6", 76.872, 1.977], ["M6", 78.872, 1.977], ["M6", 80.872, 1.977], ["M6", 74.872, 109.977], ["M6", 76.872, 109.977], ["M6", 78.872, 109.977], ["M6", 80.872, 109.977], ["M6", 74.872, 104.577], ["M6", 76.872, 104.577], ["M6", 78.872, 104.577], ["M6", 80.872, 104.577], ["M6", 74.872, 99.177], ["M6", 76.872, 99.177], ["M6", 78.872, 99.177], ["M6", 80.872, 99.177]]
sources.VSS = [["M6", 24.872, 12.393], ["M6", 26.872, 12.393], ["M6", 28.872, 12.393], ["M6", 30.872, 12.393], ["M6", 32.872, 12.393], ["M6", 34.872, 12.393], ["M6", 36.872, 12.393], ["M6", 38.872, 12.393], ["M6", 40.872, 12.393], ["M6", 42.872, 12.393], ["M6", 44.872, 12.393], ["M6", 24.872, 6.993], ["M6", 26.872, 6.993], ["M6", 28.872, 6.993], ["M6", 30.872, 6.993], ["M6", 32.872, 6.993], ["M6", 34.872, 6.993], ["M6", 36.872, 6.993], ["M6", 38.872, 6.993], ["M6", 40.872, 6.993], ["M6", 42.872, 6.993], ["M6", 44.872, 6.993], ["M6", 24.872, 1.593], ["M6", 26.872, 1.593], ["M6", 28.872, 1.593], ["M6", 30.872, 1.593], ["M6", 32.872, 1.593], ["M6", 34.872, 1.593], ["M6", 36.872, 1.593], ["M6", 38.872, 1.593], ["M6", 40.872, 1.593], ["M6", 42.872, 1.593], ["M6", 44.872, 1.593], ["M6", 24.872, 109.593], ["M6", 26.872, 109.593], ["M6", 28.872, 109.593], ["M6", 30.872, 109.593], ["M6", 32.872, 109.593], ["M6", 34.872, 109.593], ["M6", 36.872, 109.593], ["M6", 38.872, 109.593], ["M6", 40.872, 109.593], ["M6", 42.872, 109.593], ["M6", 44.872, 109.593], ["M6", 24.872, 104.193], ["M6", 26.872, 104.193], ["M6", 28.872, 104.193], ["M6", 30.872, 104.193], ["M6", 32.872, 104.193], ["M6", 34.872, 104.193], ["M6", 36.872, 104.193], ["M6", 38.872, 104.193], ["M6", 40.872, 104.193], ["M6", 42.872, 104.193], ["M6", 44.872, 104.193], ["M6", 24.872, 98.793], ["M6", 26.872, 98.793], ["M6", 28.872, 98.793], ["M6", 30.872, 98.793], ["M6", 32.872, 98.793], ["M6", 34.872, 98.793], ["M6", 36.872, 98.793], ["M6", 38.872, 98.793], ["M6", 40.872, 98.793], ["M6", 42.872, 98.793], ["M6", 44.872, 98.793], ["M6", 74.872, 60.993], ["M6", 76.872, 60.993], ["M6", 78.872, 60.993], ["M6", 80.872, 60.993], ["M6", 74.872, 55.593], ["M6", 76.872, 55.593], ["M6", 78.872, 55.593], ["M6", 80.872, 55.593], ["M6", 74.872, 50.193], ["M6", 76.872, 50.193], ["M6", 78.872, 50.193], ["M6", 80.872, 50.193]]
