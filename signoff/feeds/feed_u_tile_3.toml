# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_3: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 5.880, 13.037], ["M6", 7.880, 13.037], ["M6", 9.880, 13.037], ["M6", 11.880, 13.037], ["M6", 13.880, 13.037], ["M6", 15.880, 13.037], ["M6", 17.880, 13.037], ["M6", 19.880, 13.037], ["M6", 21.880, 13.037], ["M6", 23.880, 13.037], ["M6", 25.880, 13.037], ["M6", 5.880, 7.637], ["M6", 7.880, 7.637], ["M6", 9.880, 7.637], ["M6", 11.880, 7.637], ["M6", 13.880, 7.637], ["M6", 15.880, 7.637], ["M6", 17.880, 7.637], ["M6", 19.880, 7.637], ["M6", 21.880, 7.637], ["M6", 23.880, 7.637], ["M6", 25.880, 7.637], ["M6", 5.880, 2.237], ["M6", 7.880, 2.237], ["M6", 9.880, 2.237], ["M6", 11.880, 2.237], ["M6", 13.880, 2.237], ["M6", 15.880, 2.237], ["M6", 17.880, 2.237], ["M6", 19.880, 2.237], ["M6", 21.880, 2.237], ["M6", 23.880, 2.237], ["M6", 25.880, 2.237], ["M6", 5.880, 110.237], ["M6", 7.880, 110.237], ["M6", 9.880, 110.237], ["M6", 11.880, 110.237], ["M6", 13.880, 110.237], ["M6", 15.880, 110.237], ["M6", 17.880, 110.237], ["M6", 19.880, 110.237], ["M6", 21.880, 110.237], ["M6", 23.880, 110.237], ["M6", 25.880, 110.237], ["M6", 5.880, 104.837], ["M6", 7.880, 104.837], ["M6", 9.880, 104.837], ["M6", 11.880, 104.837], ["M6", 13.880, 104.837], ["M6", 15.880, 104.837], ["M6", 17.880, 104.837], ["M6", 19.880, 104.837], ["M6", 21.880, 104.837], ["M6", 23.880, 104.837], ["M6", 25.880, 104.837], ["M6", 5.880, 99.437], ["M6", 7.880, 99.437], ["M6", 9.880, 99.437], ["M6", 11.880, 99.437], ["M6", 13.880, 99.437], ["M6", 15.880, 99.437], ["M6", 17.880, 99.437], ["M6", 19.880, 99.437], ["M6", 21.880, 99.437], ["M6", 23.880, 99.437], ["M6", 25.880, 99.437], ["M6", 55.880, 61.637], ["M6", 57.880, 61.637], ["M6", 59.880, 61.637], ["M6", 61.880, 61.637], ["M6", 63.880, 61.637], ["M6", 65.880, 61.637], ["M6", 67.880, 61.637], ["M6", 69.880, 61.637], ["M6", 71.880, 61.637], ["M6", 73.880, 61.637], ["M6", 75.880, 61.637], ["M6", 55.880, 56.237], ["M6", 57.880, 56.237], ["M6", 59.880, 56.237], ["M6", 61.880, 56.237], ["M6", 63.880, 56.237], ["M6", 65.880, 56.237], ["M6", 67.880, 56.237], ["M6", 69.880, 56.237], ["M6", 71.880, 56.237], ["M6", 73.880, 56.237], ["M6", 75.880, 56.237], ["M6", 55.880, 50.837], ["M6", 57.880, 50.837], ["M6", 59.880, 50.837], ["M6", 61.880, 50.837], ["M6", 63.880, 50.837], ["M6", 65.880, 50.837], ["M6", 67.880, 50.837], ["M6", 69.880, 50.837], ["M6", 71.880, 50.837], ["M6", 73.880, 50.837], ["M6", 75.880, 50.837], ["M6", 55.880, 45.437], ["M6", 57.880, 45.437], ["M6", 59.880, 45.437], ["M6", 61.880, 45.437], ["M6", 63.880, 45.437], ["M6", 65.880, 45.437], ["M6", 67.880, 45.437], ["M6", 69.880, 45.437], ["M6", 71.880, 45.437], ["M6", 73.880, 45.437], ["M6", 75.880, 45.437]]
sources.VSS = [["M6", 5.880, 60.993], ["M6", 7.880, 60.993], ["M6", 9.880, 60.993], ["M6", 11.880, 60.993], ["M6", 13.880, 60.993], ["M6", 15.880, 60.993], ["M6", 17.880, 60.993], ["M6", 19.880, 60.993], ["M6", 21.880, 60.993], ["M6", 23.880, 60.993], ["M6", 25.880, 60.993], ["M6", 5.880, 55.593], ["M6", 7.880, 55.593], ["M6", 9.880, 55.593], ["M6", 11.880, 55.593], ["M6", 13.880, 55.593], ["M6", 15.880, 55.593], ["M6", 17.880, 55.593], ["M6", 19.880, 55.593], ["M6", 21.880, 55.593], ["M6", 23.880, 55.593], ["M6", 25.880, 55.593], ["M6", 5.880, 50.193], ["M6", 7.880, 50.193], ["M6", 9.880, 50.193], ["M6", 11.880, 50.193], ["M6", 13.880, 50.193], ["M6", 15.880, 50.193], ["M6", 17.880, 50.193], ["M6", 19.880, 50.193], ["M6", 21.880, 50.193], ["M6", 23.880, 50.193], ["M6", 25.880, 50.193], ["M6", 55.880, 12.393], ["M6", 57.880, 12.393], ["M6", 59.880, 12.393], ["M6", 61.880, 12.393], ["M6", 63.880, 12.393], ["M6", 65.880, 12.393], ["M6", 67.880, 12.393], ["M6", 69.880, 12.393], ["M6", 71.880, 12.393], ["M6", 73.880, 12.393], ["M6", 75.880, 12.393], ["M6", 55.880, 6.993], ["M6", 57.880, 6.993], ["M6", 59.880, 6.993], ["M6", 61.880, 6.993], ["M6", 63.880, 6.993], ["M6", 65.880, 6.993], ["M6", 67.880, 6.993], ["M6", 69.880, 6.993], ["M6", 71.880, 6.993], ["M6", 73.880, 6.993], ["M6", 75.880, 6.993], ["M6", 55.880, 1.593], ["M6", 57.880, 1.593], ["M6", 59.880, 1.593], ["M6", 61.880, 1.593], ["M6", 63.880, 1.593], ["M6", 65.880, 1.593], ["M6", 67.880, 1.593], ["M6", 69.880, 1.593], ["M6", 71.880, 1.593], ["M6", 73.880, 1.593], ["M6", 75.880, 1.593], ["M6", 55.880, 109.593], ["M6", 57.880, 109.593], ["M6", 59.880, 109.593], ["M6", 61.880, 109.593], ["M6", 63.880, 109.593], ["M6", 65.880, 109.593], ["M6", 67.880, 109.593], ["M6", 69.880, 109.593], ["M6", 71.880, 109.593], ["M6", 73.880, 109.593], ["M6", 75.880, 109.593], ["M6", 55.880, 104.193], ["M6", 57.880, 104.193], ["M6", 59.880, 104.193], ["M6", 61.880, 104.193], ["M6", 63.880, 104.193], ["M6", 65.880, 104.193], ["M6", 67.880, 104.193], ["M6", 69.880, 104.193], ["M6", 71.880, 104.193], ["M6", 73.880, 104.193], ["M6", 75.880, 104.193], ["M6", 55.880, 98.793], ["M6", 57.880, 98.793], ["M6", 59.880, 98.793], ["M6", 61.880, 98.793], ["M6", 63.880, 98.793], ["M6", 65.880, 98.793], ["M6", 67.880, 98.793], ["M6", 69.880, 98.793], ["M6", 71.880, 98.793], ["M6", 73.880, 98.793], ["M6", 75.880, 98.793]]
