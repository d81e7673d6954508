# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_7: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 5.288, 61.377], ["M6", 7.288, 61.377], ["M6", 9.288, 61.377], ["M6", 11.288, 61.377], ["M6", 13.288, 61.377], ["M6", 15.288, 61.377], ["M6", 17.288, 61.377], ["M6", 19.288, 61.377], ["M6", 21.288, 61.377], ["M6", 23.288, 61.377], ["M6", 25.288, 61.377], ["M6", 5.288, 55.977], ["M6", 7.288, 55.977], ["M6", 9.288, 55.977], ["M6", 11.288, 55.977], ["M6", 13.288, 55.977], ["M6", 15.288, 55.977], ["M6", 17.288, 55.977], ["M6", 19.288, 55.977], ["M6", 21.288, 55.977], ["M6", 23.288, 55.977], ["M6", 25.288, 55.977], ["M6", 5.288, 50.577], ["M6", 7.288, 50.577], ["M6", 9.288, 50.577], ["M6", 11.288, 50.577], ["M6", 13.288, 50.577], ["M6", 15.288, 50.577], ["M6", 17.288, 50.577], ["M6", 19.288, 50.577], ["M6", 21.288, 50.577], ["M6", 23.288, 50.577], ["M6", 25.288, 50.577], ["M6", 5.288, 45.177], ["M6", 7.288, 45.177], ["M6", 9.288, 45.177], ["M6", 11.288, 45.177], ["M6", 13.288, 45.177], ["M6", 15.288, 45.177], ["M6", 17.288, 45.177], ["M6", 19.288, 45.177], ["M6", 21.288, 45.177], ["M6", 23.288, 45.177], ["M6", 25.288, 45.177], ["M6", 55.288, 12.777], ["M6", 57.288, 12.777], ["M6", 59.288, 12.777], ["M6", 61.288, 12.777], ["M6", 63.288, 12.777], ["M6", 65.288, 12.777], ["M6", 67.288, 12.777], ["M6", 69.288, 12.777], ["M6", 71.288, 12.777], ["M6", 73.288, 12.777], ["M6", 75.288, 12.777], ["M6", 55.288, 7.377], ["M6", 57.288, 7.377], ["M6", 59.288, 7.377], ["M6", 61.288, 7.377], ["M6", 63.288, 7.377], ["M6", 65.288, 7.377], ["M6", 67.288, 7.377], ["M6", 69.288, 7.377], ["M6", 71.288, 7.377], ["M6", 73.288, 7.377], ["M6", 75.288, 7.377], ["M6", 55.288, 1.977], ["M6", 57.288, 1.977], ["M6", 59.288, 1.977], ["M6", 61.288, 1.977], ["M6", 63.288, 1.977], ["M6", 65.288, 1.977], ["M6", 67.288, 1.977], ["M6", 69.288, 1.977], ["M6", 71.288, 1.977], ["M6", 73.288, 1.977], ["M6", 75.288, 1.977], ["M6", 55.288, 109.977], ["M6", 57.288, 109.977], ["M6", 59.288, 109.977], ["M6", 61.288, 109.977], ["M6", 63.288, 109.977], ["M6", 65.288, 109.977], ["M6", 67.288, 109.977], ["M6", 69.288, 109.977], ["M6", 71.288, 109.977], ["M6", 73.288, 109.977], ["M6", 75.288, 109.977], ["M6", 55.288, 104.577], ["M6", 57.288, 104.577], ["M6", 59.288, 104.577], ["M6", 61.288, 104.577], ["M6", 63.288, 104.577], ["M6", 65.288, 104.577], ["M6", 67.288, 104.577], ["M6", 69.288, 104.577], ["M6", 71.288, 104.577], ["M6", 73.288, 104.577], ["M6", 75.288, 104.577], ["M6", 55.288, 99.177], ["M6", 57.288, 99.177], ["M6", 59.288, 99.177], ["M6", 61.288, 99.177], ["M6", 63.288, 99.177], ["M6", 65.288, 99.177], ["M6", 67.288, 99.177], ["M6", 69.288, 99.177], ["M6", 71.288, 99.177], ["M6", 73.288, 99.177], ["M6", 75.288, 99.177]]
sources.VSS = [["M6", 5.288, 12.393], ["M6", 7.288, 12.393], ["M6", 9.288, 12.393], ["M6", 11.288, 12.393], ["M6", 13.288, 12.393], ["M6", 15.288, 12.393], ["M6", 17.288, 12.393], ["M6", 19.288, 12.393], ["M6", 21.288, 12.393], ["M6", 23.288, 12.393], ["M6", 25.288, 12.393], ["M6", 5.288, 6.993], ["M6", 7.288, 6.993], ["M6", 9.288, 6.993], ["M6", 11.288, 6.993], ["M6", 13.288, 6.993], ["M6", 15.288, 6.993], ["M6", 17.288, 6.993], ["M6", 19.288, 6.993], ["M6", 21.288, 6.993], ["M6", 23.288, 6.993], ["M6", 25.288, 6.993], ["M6", 5.288, 1.593], ["M6", 7.288, 1.593], ["M6", 9.288, 1.593], ["M6", 11.288, 1.593], ["M6", 13.288, 1.593], ["M6", 15.288, 1.593], ["M6", 17.288, 1.593], ["M6", 19.288, 1.593], ["M6", 21.288, 1.593], ["M6", 23.288, 1.593], ["M6", 25.288, 1.593], ["M6", 5.288, 109.593], ["M6", 7.288, 109.593], ["M6", 9.288, 109.593], ["M6", 11.288, 109.593], ["M6", 13.288, 109.593], ["M6", 15.288, 109.593], ["M6", 17.288, 109.593], ["M6", 19.288, 109.593], ["M6", 21.288, 109.593], ["M6", 23.288, 109.593], ["M6", 25.288, 109.593], ["M6", 5.288, 104.193], ["M6", 7.288, 104.193], ["M6", 9.288, 104.193], ["M6", 11.288, 104.193], ["M6", 13.288, 104.193], ["M6", 15.288, 104.193], ["M6", 17.288, 104.193], ["M6", 19.288, 104.193], ["M6", 21.288, 104.193], ["M6", 23.288, 104.193], ["M6", 25.288, 104.193], ["M6", 5.288, 98.793], ["M6", 7.288, 98.793], ["M6", 9.288, 98.793], ["M6", 11.288, 98.793], ["M6", 13.288, 98.793], ["M6", 15.288, 98.793], ["M6", 17.288, 98.793], ["M6", 19.288, 98.793], ["M6", 21.288, 98.793], ["M6", 23.288, 98.793], ["M6", 25.288, 98.793], ["M6", 55.288, 60.993], ["M6", 57.288, 60.993], ["M6", 59.288, 60.993], ["M6", 61.288, 60.993], ["M6", 63.288, 60.993], ["M6", 65.288, 60.993], ["M6", 67.288, 60.993], ["M6", 69.288, 60.993], ["M6", 71.288, 60.993], ["M6", 73.288, 60.993], ["M6", 75.288, 60.993], ["M6", 55.288, 55.593], ["M6", 57.288, 55.593], ["M6", 59.288, 55.593], ["M6", 61.288, 55.593], ["M6", 63.288, 55.593], ["M6", 65.288, 55.593], ["M6", 67.288, 55.593], ["M6", 69.288, 55.593], ["M6", 71.288, 55.593], ["M6", 73.288, 55.593], ["M6", 75.288, 55.593], ["M6", 55.288, 50.193], ["M6", 57.288, 50.193], ["M6", 59.288, 50.193], ["M6", 61.288, 50.193], ["M6", 63.288, 50.193], ["M6", 65.288, 50.193], ["M6", 67.288, 50.193], ["M6", 69.288, 50.193], ["M6", 71.288, 50.193], ["M6", 73.288, 50.193], ["M6", 75.288, 50.193]]
