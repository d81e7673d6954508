# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_5: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 26.552, 13.037], ["M6", 28.552, 13.037], ["M6", 30.552, 13.037], ["M6", 32.552, 13.037], ["M6", 34.552, 13.037], ["M6", 36.552, 13.037], ["M6", 38.552, 13.037], ["M6", 40.552, 13.037], ["M6", 42.552, 13.037], ["M6", 44.552, 13.037], ["M6", 46.552, 13.037], ["M6", 26.552, 7.637], ["M6", 28.552, 7.637], ["M6", 30.552, 7.637], ["M6", 32.552, 7.637], ["M6", 34.552, 7.637], ["M6", 36.552, 7.637], ["M6", 38.552, 7.637], ["M6", 40.552, 7.637], ["M6", 42.552, 7.637], ["M6", 44.552, 7.637], ["M6", 46.552, 7.637], ["M6", 26.552, 2.237], ["M6", 28.552, 2.237], ["M6", 30.552, 2.237], ["M6", 32.552, 2.237], ["M6", 34.552, 2.237], ["M6", 36.552, 2.237], ["M6", 38.552, 2.237], ["M6", 40.552, 2.237], ["M6", 42.552, 2.237], ["M6", 44.552, 2.237], ["M6", 46.552, 2.237], ["M6", 26.552, 110.237], ["M6", 28.552, 110.237], ["M6", 30.552, 110.237], ["M6", 32.552, 110.237], ["M6", 34.552, 110.237], ["M6", 36.552, 110.237], ["M6", 38.552, 110.237], ["M6", 40.552, 110.237], ["M6", 42.552, 110.237], ["M6", 44.552, 110.237], ["M6", 46.552, 110.237], ["M6", 26.552, 104.837], ["M6", 28.552, 104.837], ["M6", 30.552, 104.837], ["M6", 32.552, 104.837], ["M6", 34.552, 104.837], ["M6", 36.552, 104.837], ["M6", 38.552, 104.837], ["M6", 40.552, 104.837], ["M6", 42.552, 104.837], ["M6", 44.552, 104.837], ["M6", 46.552, 104.837], ["M6", 26.552, 99.437], ["M6", 28.552, 99.437], ["M6", 30.552, 99.437], ["M6", 32.552, 99.437], ["M6", 34.552, 99.437], ["M6", 36.552, 99.437], ["M6", 38.552, 99.437], ["M6", 40.552, 99.437], ["M6", 42.552, 99.437], ["M6", 44.552, 99.437], ["M6", 46.552, 99.437], ["M6", 76.552, 61.637], ["M6", 78.552, 61.637], ["M6", 80.552, 61.637], ["M6", 76.552, 56.237], ["M6", 78.552, 56.237], ["M6", 80.552, 56.237], ["M6", 76.552, 50.837], ["M6", 78.552, 50.837], ["M6", 80.552, 50.837], ["M6", 76.552, 45.437], ["M6", 78.552, 45.437], ["M6", 80.552, 45.437]]
sources.VSS = [["M6", 26.552, 60.993], ["M6", 28.552, 60.993], ["M6", 30.552, 60.993], ["M6", 32.552, 60.993], ["M6", 34.552, 60.993], ["M6", 36.552, 60.993], ["M6", 38.552, 60.993], ["M6", 40.552, 60.993], ["M6", 42.552, 60.993], ["M6", 44.552, 60.993], ["M6", 46.552, 60.993], ["M6", 26.552, 55.593], ["M6", 28.552, 55.593], ["M6", 30.552, 55.593], ["M6", 32.552, 55.593], ["M6", 34.552, 55.593], ["M6", 36.552, 55.593], ["M6", 38.552, 55.593], ["M6", 40.552, 55.593], ["M6", 42.552, 55.593], ["M6", 44.552, 55.593], ["M6", 46.552, 55.593], ["M6", 26.552, 50.193], ["M6", 28.552, 50.193], ["M6", 30.552, 50.193], ["M6", 32.552, 50.193], ["M6", 34.552, 50.193], ["M6", 36.552, 50.193], ["M6", 38.552, 50.193], ["M6", 40.552, 50.193], ["M6", 42.552, 50.193], ["M6", 44.552, 50.193], ["M6", 46.552, 50.193], ["M6", 76.552, 12.393], ["M6", 78.552, 12.393], ["M6", 80.552, 12.393], ["M6", 82.552, 12.393], ["M6", 76.552, 6.993], ["M6", 78.552, 6.993], ["M6", 80.552, 6.993], ["M6", 82.552, 6.993], ["M6", 76.552, 1.593], ["M6", 78.552, 1.593], ["M6", 80.552, 1.593], ["M6", 82.552, 1.593], ["M6", 76.552, 109.593], ["M6", 78.552, 109.593], ["M6", 80.552, 109.593], ["M6", 82.552, 109.593], ["M6", 76.552, 104.193], ["M6", 78.552, 104.193], ["M6", 80.552, 104.193], ["M6", 82.552, 104.193], ["M6", 76.552, 98.793], ["M6", 78.552, 98.793], ["M6", 80.552, 98.793], ["M6", 82.552, 98.793]]
