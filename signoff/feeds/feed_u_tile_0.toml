# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_0: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 24.872, 61.637], ["M6", 26.872, 61.637], ["M6", 28.872, 61.637], ["M6", 30.872, 61.637], ["M6", 32.872, 61.637], ["M6", 34.872, 61.637], ["M6", 36.872, 61.637], ["M6", 38.872, 61.637], ["M6", 40.872, 61.637], ["M6", 42.872, 61.637], ["M6", 44.872, 61.637], ["M6", 24.872, 56.237], ["M6", 26.872, 56.237], ["M6", 28.872, 56.237], ["M6", 30.872, 56.237], ["M6", 32.872, 56.237], ["M6", 34.872, 56.237], ["M6", 36.872, 56.237], ["M6", 38.872, 56.237], ["M6", 40.872, 56.237], ["M6", 42.872, 56.237], ["M6", 44.872, 56.237], ["M6", 24.872, 50.837], ["M6", 26.872, 50.837], ["M6", 28.872, 50.837], ["M6", 30.872, 50.837], ["M6", 32.872, 50.837], ["M6", 34.872, 50.837], ["M6", 36.872, 50.837], ["M6", 38.872, 50.837], ["M6", 40.872, 50.837], ["M6", 42.872, 50.837], ["M6", 44.872, 50.837], ["M6", 24.872, 45.437], ["M6", 26.872, 45.437], ["M6", 28.872, 45.437], ["M6", 30.872, 45.437], ["M6", 32.872, 45.437], ["M6", 34.872, 45.437], ["M6", 36.872, 45.437], ["M6", 38.872, 45.437], ["M6", 40.872, 45.437], ["M6", 42.872, 45.437], ["M6", 44.872, 45.437], ["M6", 74.872, 13.037], ["M6", 76.872, 13.037], ["M6", 78.872, 13.037], ["M6", 80.872, 13.037], ["M6", 74.872, 7.637], ["M6", 76.872, 7.637], ["M6", 78.872, 7.637], ["M6", 80.872, 7.637], ["M6", 74.872, 2.237], ["M6", 76.872, 2.237], ["M6", 78.872, 2.237], ["M6", 80.872, 2.237], ["M6", 74.872, 110.237], ["M6", 76.872, 110.237], ["M6", 78.872, 110.237], ["M6", 80.872, 110.237], ["M6", 74.872, 104.837], ["M6", 76.872, 104.837], ["M6", 78.872, 104.837], ["M6", 80.872, 104.837], ["M6", 74.872, 99.437], ["M6", 76.872, 99.437], ["M6", 78.872, 99.437], ["M6", 80.872, 99.437]]
sources.VSS = [["M6", 24.872, 12.393], ["M6", 26.872, 12.393], ["M6", 28.872, 12.393], ["M6", 30.872, 12.393], ["M6", 32.872, 12.393], ["M6", 34.872, 12.393], ["M6", 36.872, 12.393], ["M6", 38.872, 12.393], ["M6", 40.872, 12.393], ["M6", 42.872, 12.393], ["M6", 44.872, 12.393], ["M6", 24.872, 6.993], ["M6", 26.872, 6.993], ["M6", 28.872, 6.993], ["M6", 30.872, 6.993], ["M6", 32.872, 6.993], ["M6", 34.872, 6.993], ["M6", 36.872, 6.993], ["M6", 38.872, 6.993], ["M6", 40.872, 6.993], ["M6", 42.872, 6.993], ["M6", 44.872, 6.993], ["M6", 24.872, 1.593], ["M6", 26.872, 1.593], ["M6", 28.872, 1.593], ["M6", 30.872, 1.593], ["M6", 32.872, 1.593], ["M6", 34.872, 1.593], ["M6", 36.872, 1.593], ["M6", 38.872, 1.593], ["M6", 40.872, 1.593], ["M6", 42.872, 1.593], ["M6", 44.872, 1.593], ["M6", 24.872, 109.593], ["M6", 26.872, 109.593], ["M6", 28.872, 109.593], ["M6", 30.872, 109.593], ["M6", 32.872, 109.593], ["M6", 34.872, 109.593], ["M6", 36.872, 109.593], ["M6", 38.872, 109.593], ["M6", 40.872, 109.593], ["M6", 42.872, 109.593], ["M6", 44.872, 109.593], ["M6", 24.872, 104.193], ["M6", 26.872, 104.193], ["M6", 28.872, 104.193], ["M6", 30.872, 104.193], ["M6", 32.872, 104.193], ["M6", 34.872, 104.193], ["M6", 36.872, 104.193], ["M6", 38.872, 104.193], ["M6", 40.872, 104.193], ["M6", 42.872, 104.193], ["M6", 44.872, 104.193], ["M6", 24.872, 98.793], ["M6", 26.872, 98.793], ["M6", 28.872, 98.793], ["M6", 30.872, 98.793], ["M6", 32.872, 98.793], ["M6", 34.872, 98.793], ["M6", 36.872, 98.793], ["M6", 38.872, 98.793], ["M6", 40.872, 98.793], ["M6", 42.872, 98.793], ["M6", 44.872, 98.793], ["M6", 74.872, 60.993], ["M6", 76.872, 60.993], ["M6", 78.872, 60.993], ["M6", 80.872, 60.993], ["M6", 74.872, 55.593], ["M6", 76.872, 55.593], ["M6", 78.872, 55.593], ["M6", 80.872, 55.593], ["M6", 74.872, 50.193], ["M6", 76.872, 50.193], ["M6", 78.872, 50.193], ["M6", 80.872, 50.193]]
