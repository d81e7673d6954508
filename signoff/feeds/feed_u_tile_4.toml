# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_4: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 16.216, 13.037], ["M6", 18.216, 13.037], ["M6", 20.216, 13.037], ["M6", 22.216, 13.037], ["M6", 24.216, 13.037], ["M6", 26.216, 13.037], ["M6", 28.216, 13.037], ["M6", 30.216, 13.037], ["M6", 32.216, 13.037], ["M6", 34.216, 13.037], ["M6", 36.216, 13.037], ["M6", 16.216, 7.637], ["M6", 18.216, 7.637], ["M6", 20.216, 7.637], ["M6", 22.216, 7.637], ["M6", 24.216, 7.637], ["M6", 26.216, 7.637], ["M6", 28.216, 7.637], ["M6", 30.216, 7.637], ["M6", 32.216, 7.637], ["M6", 34.216, 7.637], ["M6", 36.216, 7.637], ["M6", 16.216, 2.237], ["M6", 18.216, 2.237], ["M6", 20.216, 2.237], ["M6", 22.216, 2.237], ["M6", 24.216, 2.237], ["M6", 26.216, 2.237], ["M6", 28.216, 2.237], ["M6", 30.216, 2.237], ["M6", 32.216, 2.237], ["M6", 34.216, 2.237], ["M6", 36.216, 2.237], ["M6", 16.216, 110.237], ["M6", 18.216, 110.237], ["M6", 20.216, 110.237], ["M6", 22.216, 110.237], ["M6", 24.216, 110.237], ["M6", 26.216, 110.237], ["M6", 28.216, 110.237], ["M6", 30.216, 110.237], ["M6", 32.216, 110.237], ["M6", 34.216, 110.237], ["M6", 36.216, 110.237], ["M6", 16.216, 104.837], ["M6", 18.216, 104.837], ["M6", 20.216, 104.837], ["M6", 22.216, 104.837], ["M6", 24.216, 104.837], ["M6", 26.216, 104.837], ["M6", 28.216, 104.837], ["M6", 30.216, 104.837], ["M6", 32.216, 104.837], ["M6", 34.216, 104.837], ["M6", 36.216, 104.837], ["M6", 16.216, 99.437], ["M6", 18.216, 99.437], ["M6", 20.216, 99.437], ["M6", 22.216, 99.437], ["M6", 24.216, 99.437], ["M6", 26.216, 99.437], ["M6", 28.216, 99.437], ["M6", 30.216, 99.437], ["M6", 32.216, 99.437], ["M6", 34.216, 99.437], ["M6", 36.216, 99.437], ["M6", 66.216, 61.637], ["M6", 68.216, 61.637], ["M6", 70.216, 61.637], ["M6", 72.216, 61.637], ["M6", 74.216, 61.637], ["M6", 76.216, 61.637], ["M6", 78.216, 61.637], ["M6", 80.216, 61.637], ["M6", 82.216, 61.637], ["M6", 66.216, 56.237], ["M6", 68.216, 56.237], ["M6", 70.216, 56.237], ["M6", 72.216, 56.237], ["M6", 74.216, 56.237], ["M6", 76.216, 56.237], ["M6", 78.216, 56.237], ["M6", 80.216, 56.237], ["M6", 82.216, 56.237], ["M6", 66.216, 50.837], ["M6", 68.216, 50.837], ["M6", 70.216, 50.837], ["M6", 72.216, 50.837], ["M6", 74.216, 50.837], ["M6", 76.216, 50.837], ["M6", 78.216, 50.837], ["M6", 80.216, 50.837], ["M6", 82.216, 50.837], ["M6", 66.216, 45.437], ["M6", 68.216, 45.437], ["M6", 70.216, 45.437], ["M6", 72.216, 45.437], ["M6", 74.216, 45.437], ["M6", 76.216, 45.437], ["M6", 78.216, 45.437], ["M6", 80.216, 45.437], ["M6", 82.216, 45.437]]
sources.VSS = [["M6", 16.216, 60.993], ["M6", 18.216, 60.993], ["M6", 20.216, 60.993], ["M6", 22.216, 60.993], ["M6", 24.216, 60.993], ["M6", 26.216, 60.993], ["M6", 28.216, 60.993], ["M6", 30.216, 60.993], ["M6", 32.216, 60.993], ["M6", 34.216, 60.993], ["M6", 36.216, 60.993], ["M6", 16.216, 55.593], ["M6", 18.216, 55.593], ["M6", 20.216, 55.593], ["M6", 22.216, 55.593], ["M6", 24.216, 55.593], ["M6", 26.216, 55.593], ["M6", 28.216, 55.593], ["M6", 30.216, 55.593], ["M6", 32.216, 55.593], ["M6", 34.216, 55.593], ["M6", 36.216, 55.593], ["M6", 16.216, 50.193], ["M6", 18.216, 50.193], ["M6", 20.216, 50.193], ["M6", 22.216, 50.193], ["M6", 24.216, 50.193], ["M6", 26.216, 50.193], ["M6", 28.216, 50.193], ["M6", 30.216, 50.193], ["M6", 32.216, 50.193], ["M6", 34.216, 50.193], ["M6", 36.216, 50.193], ["M6", 66.216, 12.393], ["M6", 68.216, 12.393], ["M6", 70.216, 12.393], ["M6", 72.216, 12.393], ["M6", 74.216, 12.393], ["M6", 76.216, 12.393], ["M6", 78.216, 12.393], ["M6", 80.216, 12.393], ["M6", 82.216, 12.393], ["M6", 66.216, 6.993], ["M6", 68.216, 6.993], ["M6", 70.216, 6.993], ["M6", 72.216, 6.993], ["M6", 74.216, 6.993], ["M6", 76.216, 6.993], ["M6", 78.216, 6.993], ["M6", 80.216, 6.993], ["M6", 82.216, 6.993], ["M6", 66.216, 1.593], ["M6", 68.216, 1.593], ["M6", 70.216, 1.593], ["M6", 72.216, 1.593], ["M6", 74.216, 1.593], ["M6", 76.216, 1.593], ["M6", 78.216, 1.593], ["M6", 80.216, 1.593], ["M6", 82.216, 1.593], ["M6", 66.216, 109.593], ["M6", 68.216, 109.593], ["M6", 70.216, 109.593], ["M6", 72.216, 109.593], ["M6", 74.216, 109.593], ["M6", 76.216, 109.593], ["M6", 78.216, 109.593], ["M6", 80.216, 109.593], ["M6", 82.216, 109.593], ["M6", 66.216, 104.193], ["M6", 68.216, 104.193], ["M6", 70.216, 104.193], ["M6", 72.216, 104.193], ["M6", 74.216, 104.193], ["M6", 76.216, 104.193], ["M6", 78.216, 104.193], ["M6", 80.216, 104.193], ["M6", 82.216, 104.193], ["M6", 66.216, 98.793], ["M6", 68.216, 98.793], ["M6", 70.216, 98.793], ["M6", 72.216, 98.793], ["M6", 74.216, 98.793], ["M6", 76.216, 98.793], ["M6", 78.216, 98.793], ["M6", 80.216, 98.793], ["M6", 82.216, 98.793]]
