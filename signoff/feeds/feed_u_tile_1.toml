# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_1: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 12.777], ["M6", 3.080, 12.777], ["M6", 5.080, 12.777], ["M6", 1.080, 7.377], ["M6", 3.080, 7.377], ["M6", 5.080, 7.377], ["M6", 1.080, 1.977], ["M6", 3.080, 1.977], ["M6", 5.080, 1.977], ["M6", 1.080, 109.977], ["M6", 3.080, 109.977], ["M6", 5.080, 109.977], ["M6", 1.080, 104.577], ["M6", 3.080, 104.577], ["M6", 5.080, 104.577], ["M6", 1.080, 99.177], ["M6", 3.080, 99.177], ["M6", 5.080, 99.177], ["M6", 36.360, 61.377], ["M6", 38.360, 61.377], ["M6", 40.360, 61.377], ["M6", 42.360, 61.377], ["M6", 44.360, 61.377], ["M6", 46.360, 61.377], ["M6", 48.360, 61.377], ["M6", 50.360, 61.377], ["M6", 52.360, 61.377], ["M6", 54.360, 61.377], ["M6", 56.360, 61.377], ["M6", 36.360, 55.977], ["M6", 38.360, 55.977], ["M6", 40.360, 55.977], ["M6", 42.360, 55.977], ["M6", 44.360, 55.977], ["M6", 46.360, 55.977], ["M6", 48.360, 55.977], ["M6", 50.360, 55.977], ["M6", 52.360, 55.977], ["M6", 54.360, 55.977], ["M6", 56.360, 55.977], ["M6", 36.360, 50.577], ["M6", 38.360, 50.577], ["M6", 40.360, 50.577], ["M6", 42.360, 50.577], ["M6", 44.360, 50.577], ["M6", 46.360, 50.577], ["M6", 48.360, 50.577], ["M6", 50.360, 50.577], ["M6", 52.360, 50.577], ["M6", 54.360, 50.577], ["M6", 56.360, 50.577], ["M6", 36.360, 45.177], ["M6", 38.360, 45.177], ["M6", 40.360, 45.177], ["M6", 42.360, 45.177], ["M6", 44.360, 45.177], ["M6", 46.360, 45.177], ["M6", 48.360, 45.177], ["M6", 50.360, 45.177], ["M6", 52.360, 45.177], ["M6", 54.360, 45.177], ["M6", 56.360, 45.177]]
sources.VSS = [["M6", 1.080, 60.993], ["M6", 3.080, 60.993], ["M6", 5.080, 60.993], ["M6", 1.080, 55.593], ["M6", 3.080, 55.593], ["M6", 5.080, 55.593], ["M6", 1.080, 50.193], ["M6", 3.080, 50.193], ["M6", 5.080, 50.193], ["M6", 36.360, 12.393], ["M6", 38.360, 12.393], ["M6", 40.360, 12.393], ["M6", 42.360, 12.393], ["M6", 44.360, 12.393], ["M6", 46.360, 12.393], ["M6", 48.360, 12.393], ["M6", 50.360, 12.393], ["M6", 52.360, 12.393], ["M6", 54.360, 12.393], ["M6", 56.360, 12.393], ["M6", 36.360, 6.993], ["M6", 38.360, 6.993], ["M6", 40.360, 6.993], ["M6", 42.360, 6.993], ["M6", 44.360, 6.993], ["M6", 46.360, 6.993], ["M6", 48.360, 6.993], ["M6", 50.360, 6.993], ["M6", 52.360, 6.993], ["M6", 54.360, 6.993], ["M6", 56.360, 6.993], ["M6", 36.360, 1.593], ["M6", 38.360, 1.593], ["M6", 40.360, 1.593], ["M6", 42.360, 1.593], ["M6", 44.360, 1.593], ["M6", 46.360, 1.593], ["M6", 48.360, 1.593], ["M6", 50.360, 1.593], ["M6", 52.360, 1.593], ["M6", 54.360, 1.593], ["M6", 56.360, 1.593], ["M6", 36.360, 109.593], ["M6", 38.360, 109.593], ["M6", 40.360, 109.593], ["M6", 42.360, 109.593], ["M6", 44.360, 109.593], ["M6", 46.360, 109.593], ["M6", 48.360, 109.593], ["M6", 50.360, 109.593], ["M6", 52.360, 109.593], ["M6", 54.360, 109.593], ["M6", 56.360, 109.593], ["M6", 36.360, 104.193], ["M6", 38.360, 104.193], ["M6", 40.360, 104.193], ["M6", 42.360, 104.193], ["M6", 44.360, 104.193], ["M6", 46.360, 104.193], ["M6", 48.360, 104.193], ["M6", 50.360, 104.193], ["M6", 52.360, 104.193], ["M6", 54.360, 104.193], ["M6", 56.360, 104.193], ["M6", 36.360, 98.793], ["M6", 38.360, 98.793], ["M6", 40.360, 98.793], ["M6", 42.360, 98.793], ["M6", 44.360, 98.793], ["M6", 46.360, 98.793], ["M6", 48.360, 98.793], ["M6", 50.360, 98.793], ["M6", 52.360, 98.793], ["M6", 54.360, 98.793], ["M6", 56.360, 98.793]]
