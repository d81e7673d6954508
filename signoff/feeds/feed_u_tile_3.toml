# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_3: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 9.336, 12.777], ["M6", 11.336, 12.777], ["M6", 13.336, 12.777], ["M6", 15.336, 12.777], ["M6", 17.336, 12.777], ["M6", 19.336, 12.777], ["M6", 21.336, 12.777], ["M6", 23.336, 12.777], ["M6", 25.336, 12.777], ["M6", 27.336, 12.777], ["M6", 29.336, 12.777], ["M6", 9.336, 7.377], ["M6", 11.336, 7.377], ["M6", 13.336, 7.377], ["M6", 15.336, 7.377], ["M6", 17.336, 7.377], ["M6", 19.336, 7.377], ["M6", 21.336, 7.377], ["M6", 23.336, 7.377], ["M6", 25.336, 7.377], ["M6", 27.336, 7.377], ["M6", 29.336, 7.377], ["M6", 9.336, 1.977], ["M6", 11.336, 1.977], ["M6", 13.336, 1.977], ["M6", 15.336, 1.977], ["M6", 17.336, 1.977], ["M6", 19.336, 1.977], ["M6", 21.336, 1.977], ["M6", 23.336, 1.977], ["M6", 25.336, 1.977], ["M6", 27.336, 1.977], ["M6", 29.336, 1.977], ["M6", 9.336, 109.977], ["M6", 11.336, 109.977], ["M6", 13.336, 109.977], ["M6", 15.336, 109.977], ["M6", 17.336, 109.977], ["M6", 19.336, 109.977], ["M6", 21.336, 109.977], ["M6", 23.336, 109.977], ["M6", 25.336, 109.977], ["M6", 27.336, 109.977], ["M6", 29.336, 109.977], ["M6", 9.336, 104.577], ["M6", 11.336, 104.577], ["M6", 13.336, 104.577], ["M6", 15.336, 104.577], ["M6", 17.336, 104.577], ["M6", 19.336, 104.577], ["M6", 21.336, 104.577], ["M6", 23.336, 104.577], ["M6", 25.336, 104.577], ["M6", 27.336, 104.577], ["M6", 29.336, 104.577], ["M6", 9.336, 99.177], ["M6", 11.336, 99.177], ["M6", 13.336, 99.177], ["M6", 15.336, 99.177], ["M6", 17.336, 99.177], ["M6", 19.336, 99.177], ["M6", 21.336, 99.177], ["M6", 23.336, 99.177], ["M6", 25.336, 99.177], ["M6", 27.336, 99.177], ["M6", 29.336, 99.177], ["M6", 59.336, 61.377], ["M6", 61.336, 61.377], ["M6", 63.336, 61.377], ["M6", 65.336, 61.377], ["M6", 67.336, 61.377], ["M6", 69.336, 61.377], ["M6", 71.336, 61.377], ["M6", 73.336, 61.377], ["M6", 75.336, 61.377], ["M6", 77.336, 61.377], ["M6", 79.336, 61.377], ["M6", 59.336, 55.977], ["M6", 61.336, 55.977], ["M6", 63.336, 55.977], ["M6", 65.336, 55.977], ["M6", 67.336, 55.977], ["M6", 69.336, 55.977], ["M6", 71.336, 55.977], ["M6", 73.336, 55.977], ["M6", 75.336, 55.977], ["M6", 77.336, 55.977], ["M6", 79.336, 55.977], ["M6", 59.336, 50.577], ["M6", 61.336, 50.577], ["M6", 63.336, 50.577], ["M6", 65.336, 50.577], ["M6", 67.336, 50.577], ["M6", 69.336, 50.577], ["M6", 71.336, 50.577], ["M6", 73.336, 50.577], ["M6", 75.336, 50.577], ["M6", 77.336, 50.577], ["M6", 79.336, 50.577], ["M6", 59.336, 45.177], ["M6", 61.336, 45.177], ["M6", 63.336, 45.177], ["M6", 65.336, 45.177], ["M6", 67.336, 45.177], ["M6", 69.336, 45.177], ["M6", 71.336, 45.177], ["M6", 73.336, 45.177], ["M6", 75.336, 45.177], ["M6", 77.336, 45.177], ["M6", 79.336, 45.177]]
sources.VSS = [["M6", 9.336, 60.993], ["M6", 11.336, 60.993], ["M6", 13.336, 60.993], ["M6", 15.336, 60.993], ["M6", 17.336, 60.993], ["M6", 19.336, 60.993], ["M6", 21.336, 60.993], ["M6", 23.336, 60.993], ["M6", 25.336, 60.993], ["M6", 27.336, 60.993], ["M6", 29.336, 60.993], ["M6", 9.336, 55.593], ["M6", 11.336, 55.593], ["M6", 13.336, 55.593], ["M6", 15.336, 55.593], ["M6", 17.336, 55.593], ["M6", 19.336, 55.593], ["M6", 21.336, 55.593], ["M6", 23.336, 55.593], ["M6", 25.336, 55.593], ["M6", 27.336, 55.593], ["M6", 29.336, 55.593], ["M6", 9.336, 50.193], ["M6", 11.336, 50.193], ["M6", 13.336, 50.193], ["M6", 15.336, 50.193], ["M6", 17.336, 50.193], ["M6", 19.336, 50.193], ["M6", 21.336, 50.193], ["M6", 23.336, 50.193], ["M6", 25.336, 50.193], ["M6", 27.336, 50.193], ["M6", 29.336, 50.193], ["M6", 59.336, 12.393], ["M6", 61.336, 12.393], ["M6", 63.336, 12.393], ["M6", 65.336, 12.393], ["M6", 67.336, 12.393], ["M6", 69.336, 12.393], ["M6", 71.336, 12.393], ["M6", 73.336, 12.393], ["M6", 75.336, 12.393], ["M6", 77.336, 12.393], ["M6", 79.336, 12.393], ["M6", 59.336, 6.993], ["M6", 61.336, 6.993], ["M6", 63.336, 6.993], ["M6", 65.336, 6.993], ["M6", 67.336, 6.993], ["M6", 69.336, 6.993], ["M6", 71.336, 6.993], ["M6", 73.336, 6.993], ["M6", 75.336, 6.993], ["M6", 77.336, 6.993], ["M6", 79.336, 6.993], ["M6", 59.336, 1.593], ["M6", 61.336, 1.593], ["M6", 63.336, 1.593], ["M6", 65.336, 1.593], ["M6", 67.336, 1.593], ["M6", 69.336, 1.593], ["M6", 71.336, 1.593], ["M6", 73.336, 1.593], ["M6", 75.336, 1.593], ["M6", 77.336, 1.593], ["M6", 79.336, 1.593], ["M6", 59.336, 109.593], ["M6", 61.336, 109.593], ["M6", 63.336, 109.593], ["M6", 65.336, 109.593], ["M6", 67.336, 109.593], ["M6", 69.336, 109.593], ["M6", 71.336, 109.593], ["M6", 73.336, 109.593], ["M6", 75.336, 109.593], ["M6", 77.336, 109.593], ["M6", 79.336, 109.593], ["M6", 59.336, 104.193], ["M6", 61.336, 104.193], ["M6", 63.336, 104.193], ["M6", 65.336, 104.193], ["M6", 67.336, 104.193], ["M6", 69.336, 104.193], ["M6", 71.336, 104.193], ["M6", 73.336, 104.193], ["M6", 75.336, 104.193], ["M6", 77.336, 104.193], ["M6", 79.336, 104.193], ["M6", 59.336, 98.793], ["M6", 61.336, 98.793], ["M6", 63.336, 98.793], ["M6", 65.336, 98.793], ["M6", 67.336, 98.793], ["M6", 69.336, 98.793], ["M6", 71.336, 98.793], ["M6", 73.336, 98.793], ["M6", 75.336, 98.793], ["M6", 77.336, 98.793], ["M6", 79.336, 98.793]]
