# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_6: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 61.377], ["M6", 3.080, 61.377], ["M6", 5.080, 61.377], ["M6", 7.080, 61.377], ["M6", 9.080, 61.377], ["M6", 11.080, 61.377], ["M6", 13.080, 61.377], ["M6", 1.080, 55.977], ["M6", 3.080, 55.977], ["M6", 5.080, 55.977], ["M6", 7.080, 55.977], ["M6", 9.080, 55.977], ["M6", 11.080, 55.977], ["M6", 13.080, 55.977], ["M6", 1.080, 50.577], ["M6", 3.080, 50.577], ["M6", 5.080, 50.577], ["M6", 7.080, 50.577], ["M6", 9.080, 50.577], ["M6", 11.080, 50.577], ["M6", 13.080, 50.577], ["M6", 1.080, 45.177], ["M6", 3.080, 45.177], ["M6", 5.080, 45.177], ["M6", 7.080, 45.177], ["M6", 9.080, 45.177], ["M6", 11.080, 45.177], ["M6", 13.080, 45.177], ["M6", 43.800, 12.777], ["M6", 45.800, 12.777], ["M6", 47.800, 12.777], ["M6", 49.800, 12.777], ["M6", 51.800, 12.777], ["M6", 53.800, 12.777], ["M6", 55.800, 12.777], ["M6", 57.800, 12.777], ["M6", 59.800, 12.777], ["M6", 61.800, 12.777], ["M6", 63.800, 12.777], ["M6", 43.800, 7.377], ["M6", 45.800, 7.377], ["M6", 47.800, 7.377], ["M6", 49.800, 7.377], ["M6", 51.800, 7.377], ["M6", 53.800, 7.377], ["M6", 55.800, 7.377], ["M6", 57.800, 7.377], ["M6", 59.800, 7.377], ["M6", 61.800, 7.377], ["M6", 63.800, 7.377], ["M6", 43.800, 1.977], ["M6", 45.800, 1.977], ["M6", 47.800, 1.977], ["M6", 49.800, 1.977], ["M6", 51.800, 1.977], ["M6", 53.800, 1.977], ["M6", 55.800, 1.977], ["M6", 57.800, 1.977], ["M6", 59.800, 1.977], ["M6", 61.800, 1.977], ["M6", 63.800, 1.977], ["M6", 43.800, 109.977], ["M6", 45.800, 109.977], ["M6", 47.800, 109.977], ["M6", 49.800, 109.977], ["M6", 51.800, 109.977], ["M6", 53.800, 109.977], ["M6", 55.800, 109.977], ["M6", 57.800, 109.977], ["M6", 59.800, 109.977], ["M6", 61.800, 109.977], ["M6", 63.800, 109.977], ["M6", 43.800, 104.577], ["M6", 45.800, 104.577], ["M6", 47.800, 104.577], ["M6", 49.800, 104.577], ["M6", 51.800, 104.577], ["M6", 53.800, 104.577], ["M6", 55.800, 104.577], ["M6", 57.800, 104.577], ["M6", 59.800, 104.577], ["M6", 61.800, 104.577], ["M6", 63.800, 104.577], ["M6", 43.800, 99.177], ["M6", 45.800, 99.177], ["M6", 47.800, 99.177], ["M6", 49.800, 99.177], ["M6", 51.800, 99.177], ["M6", 53.800, 99.177], ["M6", 55.800, 99.177], ["M6", 57.800, 99.177], ["M6", 59.800, 99.177], ["M6", 61.800, 99.177], ["M6", 63.800, 99.177]]
sources.VSS = [["M6", 1.080, 12.393], ["M6", 3.080, 12.393], ["M6", 5.080, 12.393], ["M6", 7.080, 12.393], ["M6", 9.080, 12.393], ["M6", 11.080, 12.393], ["M6", 13.080, 12.393], ["M6", 1.080, 6.993], ["M6", 3.080, 6.993], ["M6", 5.080, 6.993], ["M6", 7.080, 6.993], ["M6", 9.080, 6.993], ["M6", 11.080, 6.993], ["M6", 13.080, 6.993], ["M6", 1.080, 1.593], ["M6", 3.080, 1.593], ["M6", 5.080, 1.593], ["M6", 7.080, 1.593], ["M6", 9.080, 1.593], ["M6", 11.080, 1.593], ["M6", 13.080, 1.593], ["M6", 1.080, 109.593], ["M6", 3.080, 109.593], ["M6", 5.080, 109.593], ["M6", 7.080, 109.593], ["M6", 9.080, 109.593], ["M6", 11.080, 109.593], ["M6", 13.080, 109.593], ["M6", 1.080, 104.193], ["M6", 3.080, 104.193], ["M6", 5.080, 104.193], ["M6", 7.080, 104.193], ["M6", 9.080, 104.193], ["M6", 11.080, 104.193], ["M6", 13.080, 104.193], ["M6", 1.080, 98.793], ["M6", 3.080, 98.793], ["M6", 5.080, 98.793], ["M6", 7.080, 98.793], ["M6", 9.080, 98.793], ["M6", 11.080, 98.793], ["M6", 13.080, 98.793], ["M6", 43.800, 60.993], ["M6", 45.800, 60.993], ["M6", 47.800, 60.993], ["M6", 49.800, 60.993], ["M6", 51.800, 60.993], ["M6", 53.800, 60.993], ["M6", 55.800, 60.993], ["M6", 57.800, 60.993], ["M6", 59.800, 60.993], ["M6", 61.800, 60.993], ["M6", 63.800, 60.993], ["M6", 43.800, 55.593], ["M6", 45.800, 55.593], ["M6", 47.800, 55.593], ["M6", 49.800, 55.593], ["M6", 51.800, 55.593], ["M6", 53.800, 55.593], ["M6", 55.800, 55.593], ["M6", 57.800, 55.593], ["M6", 59.800, 55.593], ["M6", 61.800, 55.593], ["M6", 63.800, 55.593], ["M6", 43.800, 50.193], ["M6", 45.800, 50.193], ["M6", 47.800, 50.193], ["M6", 49.800, 50.193], ["M6", 51.800, 50.193], ["M6", 53.800, 50.193], ["M6", 55.800, 50.193], ["M6", 57.800, 50.193], ["M6", 59.800, 50.193], ["M6", 61.800, 50.193], ["M6", 63.800, 50.193]]
