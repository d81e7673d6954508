# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_1: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 13.037], ["M6", 3.080, 13.037], ["M6", 5.080, 13.037], ["M6", 1.080, 7.637], ["M6", 3.080, 7.637], ["M6", 5.080, 7.637], ["M6", 1.080, 2.237], ["M6", 3.080, 2.237], ["M6", 5.080, 2.237], ["M6", 1.080, 110.237], ["M6", 3.080, 110.237], ["M6", 5.080, 110.237], ["M6", 1.080, 104.837], ["M6", 3.080, 104.837], ["M6", 5.080, 104.837], ["M6", 1.080, 99.437], ["M6", 3.080, 99.437], ["M6", 5.080, 99.437], ["M6", 35.208, 61.637], ["M6", 37.208, 61.637], ["M6", 39.208, 61.637], ["M6", 41.208, 61.637], ["M6", 43.208, 61.637], ["M6", 45.208, 61.637], ["M6", 47.208, 61.637], ["M6", 49.208, 61.637], ["M6", 51.208, 61.637], ["M6", 53.208, 61.637], ["M6", 55.208, 61.637], ["M6", 35.208, 56.237], ["M6", 37.208, 56.237], ["M6", 39.208, 56.237], ["M6", 41.208, 56.237], ["M6", 43.208, 56.237], ["M6", 45.208, 56.237], ["M6", 47.208, 56.237], ["M6", 49.208, 56.237], ["M6", 51.208, 56.237], ["M6", 53.208, 56.237], ["M6", 55.208, 56.237], ["M6", 35.208, 50.837], ["M6", 37.208, 50.837], ["M6", 39.208, 50.837], ["M6", 41.208, 50.837], ["M6", 43.208, 50.837], ["M6", 45.208, 50.837], ["M6", 47.208, 50.837], ["M6", 49.208, 50.837], ["M6", 51.208, 50.837], ["M6", 53.208, 50.837], ["M6", 55.208, 50.837], ["M6", 35.208, 45.437], ["M6", 37.208, 45.437], ["M6", 39.208, 45.437], ["M6", 41.208, 45.437], ["M6", 43.208, 45.437], ["M6", 45.208, 45.437], ["M6", 47.208, 45.437], ["M6", 49.208, 45.437], ["M6", 51.208, 45.437], ["M6", 53.208, 45.437], ["M6", 55.208, 45.437]]
sources.VSS = [["M6", 1.080, 60.993], ["M6", 3.080, 60.993], ["M6", 5.080, 60.993], ["M6", 1.080, 55.593], ["M6", 3.080, 55.593], ["M6", 5.080, 55.593], ["M6", 1.080, 50.193], ["M6", 3.080, 50.193], ["M6", 5.080, 50.193], ["M6", 35.208, 12.393], ["M6", 37.208, 12.393], ["M6", 39.208, 12.393], ["M6", 41.208, 12.393], ["M6", 43.208, 12.393], ["M6", 45.208, 12.393], ["M6", 47.208, 12.393], ["M6", 49.208, 12.393], ["M6", 51.208, 12.393], ["M6", 53.208, 12.393], ["M6", 55.208, 12.393], ["M6", 35.208, 6.993], ["M6", 37.208, 6.993], ["M6", 39.208, 6.993], ["M6", 41.208, 6.993], ["M6", 43.208, 6.993], ["M6", 45.208, 6.993], ["M6", 47.208, 6.993], ["M6", 49.208, 6.993], ["M6", 51.208, 6.993], ["M6", 53.208, 6.993], ["M6", 55.208, 6.993], ["M6", 35.208, 1.593], ["M6", 37.208, 1.593], ["M6", 39.208, 1.593], ["M6", 41.208, 1.593], ["M6", 43.208, 1.593], ["M6", 45.208, 1.593], ["M6", 47.208, 1.593], ["M6", 49.208, 1.593], ["M6", 51.208, 1.593], ["M6", 53.208, 1.593], ["M6", 55.208, 1.593], ["M6", 35.208, 109.593], ["M6", 37.208, 109.593], ["M6", 39.208, 109.593], ["M6", 41.208, 109.593], ["M6", 43.208, 109.593], ["M6", 45.208, 109.593], ["M6", 47.208, 109.593], ["M6", 49.208, 109.593], ["M6", 51.208, 109.593], ["M6", 53.208, 109.593], ["M6", 55.208, 109.593], ["M6", 35.208, 104.193], ["M6", 37.208, 104.193], ["M6", 39.208, 104.193], ["M6", 41.208, 104.193], ["M6", 43.208, 104.193], ["M6", 45.208, 104.193], ["M6", 47.208, 104.193], ["M6", 49.208, 104.193], ["M6", 51.208, 104.193], ["M6", 53.208, 104.193], ["M6", 55.208, 104.193], ["M6", 35.208, 98.793], ["M6", 37.208, 98.793], ["M6", 39.208, 98.793], ["M6", 41.208, 98.793], ["M6", 43.208, 98.793], ["M6", 45.208, 98.793], ["M6", 47.208, 98.793], ["M6", 49.208, 98.793], ["M6", 51.208, 98.793], ["M6", 53.208, 98.793], ["M6", 55.208, 98.793]]
