# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_5: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 61.377], ["M6", 1.080, 55.977], ["M6", 1.080, 50.577], ["M6", 1.080, 45.177], ["M6", 32.312, 12.777], ["M6", 34.312, 12.777], ["M6", 36.312, 12.777], ["M6", 38.312, 12.777], ["M6", 40.312, 12.777], ["M6", 42.312, 12.777], ["M6", 44.312, 12.777], ["M6", 46.312, 12.777], ["M6", 48.312, 12.777], ["M6", 50.312, 12.777], ["M6", 52.312, 12.777], ["M6", 32.312, 7.377], ["M6", 34.312, 7.377], ["M6", 36.312, 7.377], ["M6", 38.312, 7.377], ["M6", 40.312, 7.377], ["M6", 42.312, 7.377], ["M6", 44.312, 7.377], ["M6", 46.312, 7.377], ["M6", 48.312, 7.377], ["M6", 50.312, 7.377], ["M6", 52.312, 7.377], ["M6", 32.312, 1.977], ["M6", 34.312, 1.977], ["M6", 36.312, 1.977], ["M6", 38.312, 1.977], ["M6", 40.312, 1.977], ["M6", 42.312, 1.977], ["M6", 44.312, 1.977], ["M6", 46.312, 1.977], ["M6", 48.312, 1.977], ["M6", 50.312, 1.977], ["M6", 52.312, 1.977], ["M6", 32.312, 109.977], ["M6", 34.312, 109.977], ["M6", 36.312, 109.977], ["M6", 38.312, 109.977], ["M6", 40.312, 109.977], ["M6", 42.312, 109.977], ["M6", 44.312, 109.977], ["M6", 46.312, 109.977], ["M6", 48.312, 109.977], ["M6", 50.312, 109.977], ["M6", 52.312, 109.977], ["M6", 32.312, 104.577], ["M6", 34.312, 104.577], ["M6", 36.312, 104.577], ["M6", 38.312, 104.577], ["M6", 40.312, 104.577], ["M6", 42.312, 104.577], ["M6", 44.312, 104.577], ["M6", 46.312, 104.577], ["M6", 48.312, 104.577], ["M6", 50.312, 104.577], ["M6", 52.312, 104.577], ["M6", 32.312, 99.177], ["M6", 34.312, 99.177], ["M6", 36.312, 99.177], ["M6", 38.312, 99.177], ["M6", 40.312, 99.177], ["M6", 42.312, 99.177], ["M6", 44.312, 99.177], ["M6", 46.312, 99.177], ["M6", 48.312, 99.177], ["M6", 50.312, 99.177], ["M6", 52.312, 99.177]]
sources.VSS = [["M6", 1.080, 12.393], ["M6", 1.080, 6.993], ["M6", 1.080, 1.593], ["M6", 1.080, 109.593], ["M6", 1.080, 104.193], ["M6", 1.080, 98.793], ["M6", 32.312, 60.993], ["M6", 34.312, 60.993], ["M6", 36.312, 60.993], ["M6", 38.312, 60.993], ["M6", 40.312, 60.993], ["M6", 42.312, 60.993], ["M6", 44.312, 60.993], ["M6", 46.312, 60.993], ["M6", 48.312, 60.993], ["M6", 50.312, 60.993], ["M6", 52.312, 60.993], ["M6", 32.312, 55.593], ["M6", 34.312, 55.593], ["M6", 36.312, 55.593], ["M6", 38.312, 55.593], ["M6", 40.312, 55.593], ["M6", 42.312, 55.593], ["M6", 44.312, 55.593], ["M6", 46.312, 55.593], ["M6", 48.312, 55.593], ["M6", 50.312, 55.593], ["M6", 52.312, 55.593], ["M6", 32.312, 50.193], ["M6", 34.312, 50.193], ["M6", 36.312, 50.193], ["M6", 38.312, 50.193], ["M6", 40.312, 50.193], ["M6", 42.312, 50.193], ["M6", 44.312, 50.193], ["M6", 46.312, 50.193], ["M6", 48.312, 50.193], ["M6", 50.312, 50.193], ["M6", 52.312, 50.193]]
