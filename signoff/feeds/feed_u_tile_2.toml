# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_2: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 12.777], ["M6", 3.080, 12.777], ["M6", 5.080, 12.777], ["M6", 7.080, 12.777], ["M6", 9.080, 12.777], ["M6", 11.080, 12.777], ["M6", 13.080, 12.777], ["M6", 15.080, 12.777], ["M6", 17.080, 12.777], ["M6", 1.080, 7.377], ["M6", 3.080, 7.377], ["M6", 5.080, 7.377], ["M6", 7.080, 7.377], ["M6", 9.080, 7.377], ["M6", 11.080, 7.377], ["M6", 13.080, 7.377], ["M6", 15.080, 7.377], ["M6", 17.080, 7.377], ["M6", 1.080, 1.977], ["M6", 3.080, 1.977], ["M6", 5.080, 1.977], ["M6", 7.080, 1.977], ["M6", 9.080, 1.977], ["M6", 11.080, 1.977], ["M6", 13.080, 1.977], ["M6", 15.080, 1.977], ["M6", 17.080, 1.977], ["M6", 1.080, 109.977], ["M6", 3.080, 109.977], ["M6", 5.080, 109.977], ["M6", 7.080, 109.977], ["M6", 9.080, 109.977], ["M6", 11.080, 109.977], ["M6", 13.080, 109.977], ["M6", 15.080, 109.977], ["M6", 17.080, 109.977], ["M6", 1.080, 104.577], ["M6", 3.080, 104.577], ["M6", 5.080, 104.577], ["M6", 7.080, 104.577], ["M6", 9.080, 104.577], ["M6", 11.080, 104.577], ["M6", 13.080, 104.577], ["M6", 15.080, 104.577], ["M6", 17.080, 104.577], ["M6", 1.080, 99.177], ["M6", 3.080, 99.177], ["M6", 5.080, 99.177], ["M6", 7.080, 99.177], ["M6", 9.080, 99.177], ["M6", 11.080, 99.177], ["M6", 13.080, 99.177], ["M6", 15.080, 99.177], ["M6", 17.080, 99.177], ["M6", 47.848, 61.377], ["M6", 49.848, 61.377], ["M6", 51.848, 61.377], ["M6", 53.848, 61.377], ["M6", 55.848, 61.377], ["M6", 57.848, 61.377], ["M6", 59.848, 61.377], ["M6", 61.848, 61.377], ["M6", 63.848, 61.377], ["M6", 65.848, 61.377], ["M6", 67.848, 61.377], ["M6", 47.848, 55.977], ["M6", 49.848, 55.977], ["M6", 51.848, 55.977], ["M6", 53.848, 55.977], ["M6", 55.848, 55.977], ["M6", 57.848, 55.977], ["M6", 59.848, 55.977], ["M6", 61.848, 55.977], ["M6", 63.848, 55.977], ["M6", 65.848, 55.977], ["M6", 67.848, 55.977], ["M6", 47.848, 50.577], ["M6", 49.848, 50.577], ["M6", 51.848, 50.577], ["M6", 53.848, 50.577], ["M6", 55.848, 50.577], ["M6", 57.848, 50.577], ["M6", 59.848, 50.577], ["M6", 61.848, 50.577], ["M6", 63.848, 50.577], ["M6", 65.848, 50.577], ["M6", 67.848, 50.577], ["M6", 47.848, 45.177], ["M6", 49.848, 45.177], ["M6", 51.848, 45.177], ["M6", 53.848, 45.177], ["M6", 55.848, 45.177], ["M6", 57.848, 45.177], ["M6", 59.848, 45.177], ["M6", 61.848, 45.177], ["M6", 63.848, 45.177], ["M6", 65.848, 45.177], ["M6", 67.848, 45.177]]
sources.VSS = [["M6", 1.080, 60.993], ["M6", 3.080, 60.993], ["M6", 5.080, 60.993], ["M6", 7.080, 60.993], ["M6", 9.080, 60.993], ["M6", 11.080, 60.993], ["M6", 13.080, 60.993], ["M6", 15.080, 60.993], ["M6", 17.080, 60.993], ["M6", 1.080, 55.593], ["M6", 3.080, 55.593], ["M6", 5.080, 55.593], ["M6", 7.080, 55.593], ["M6", 9.080, 55.593], ["M6", 11.080, 55.593], ["M6", 13.080, 55.593], ["M6", 15.080, 55.593], ["M6", 17.080, 55.593], ["M6", 1.080, 50.193], ["M6", 3.080, 50.193], ["M6", 5.080, 50.193], ["M6", 7.080, 50.193], ["M6", 9.080, 50.193], ["M6", 11.080, 50.193], ["M6", 13.080, 50.193], ["M6", 15.080, 50.193], ["M6", 17.080, 50.193], ["M6", 47.848, 12.393], ["M6", 49.848, 12.393], ["M6", 51.848, 12.393], ["M6", 53.848, 12.393], ["M6", 55.848, 12.393], ["M6", 57.848, 12.393], ["M6", 59.848, 12.393], ["M6", 61.848, 12.393], ["M6", 63.848, 12.393], ["M6", 65.848, 12.393], ["M6", 67.848, 12.393], ["M6", 47.848, 6.993], ["M6", 49.848, 6.993], ["M6", 51.848, 6.993], ["M6", 53.848, 6.993], ["M6", 55.848, 6.993], ["M6", 57.848, 6.993], ["M6", 59.848, 6.993], ["M6", 61.848, 6.993], ["M6", 63.848, 6.993], ["M6", 65.848, 6.993], ["M6", 67.848, 6.993], ["M6", 47.848, 1.593], ["M6", 49.848, 1.593], ["M6", 51.848, 1.593], ["M6", 53.848, 1.593], ["M6", 55.848, 1.593], ["M6", 57.848, 1.593], ["M6", 59.848, 1.593], ["M6", 61.848, 1.593], ["M6", 63.848, 1.593], ["M6", 65.848, 1.593], ["M6", 67.848, 1.593], ["M6", 47.848, 109.593], ["M6", 49.848, 109.593], ["M6", 51.848, 109.593], ["M6", 53.848, 109.593], ["M6", 55.848, 109.593], ["M6", 57.848, 109.593], ["M6", 59.848, 109.593], ["M6", 61.848, 109.593], ["M6", 63.848, 109.593], ["M6", 65.848, 109.593], ["M6", 67.848, 109.593], ["M6", 47.848, 104.193], ["M6", 49.848, 104.193], ["M6", 51.848, 104.193], ["M6", 53.848, 104.193], ["M6", 55.848, 104.193], ["M6", 57.848, 104.193], ["M6", 59.848, 104.193], ["M6", 61.848, 104.193], ["M6", 63.848, 104.193], ["M6", 65.848, 104.193], ["M6", 67.848, 104.193], ["M6", 47.848, 98.793], ["M6", 49.848, 98.793], ["M6", 51.848, 98.793], ["M6", 53.848, 98.793], ["M6", 55.848, 98.793], ["M6", 57.848, 98.793], ["M6", 59.848, 98.793], ["M6", 61.848, 98.793], ["M6", 63.848, 98.793], ["M6", 65.848, 98.793], ["M6", 67.848, 98.793]]
