# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_6: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 61.637], ["M6", 3.080, 61.637], ["M6", 5.080, 61.637], ["M6", 1.080, 56.237], ["M6", 3.080, 56.237], ["M6", 5.080, 56.237], ["M6", 1.080, 50.837], ["M6", 3.080, 50.837], ["M6", 5.080, 50.837], ["M6", 1.080, 45.437], ["M6", 3.080, 45.437], ["M6", 5.080, 45.437], ["M6", 36.888, 13.037], ["M6", 38.888, 13.037], ["M6", 40.888, 13.037], ["M6", 42.888, 13.037], ["M6", 44.888, 13.037], ["M6", 46.888, 13.037], ["M6", 48.888, 13.037], ["M6", 50.888, 13.037], ["M6", 52.888, 13.037], ["M6", 54.888, 13.037], ["M6", 56.888, 13.037], ["M6", 36.888, 7.637], ["M6", 38.888, 7.637], ["M6", 40.888, 7.637], ["M6", 42.888, 7.637], ["M6", 44.888, 7.637], ["M6", 46.888, 7.637], ["M6", 48.888, 7.637], ["M6", 50.888, 7.637], ["M6", 52.888, 7.637], ["M6", 54.888, 7.637], ["M6", 56.888, 7.637], ["M6", 36.888, 2.237], ["M6", 38.888, 2.237], ["M6", 40.888, 2.237], ["M6", 42.888, 2.237], ["M6", 44.888, 2.237], ["M6", 46.888, 2.237], ["M6", 48.888, 2.237], ["M6", 50.888, 2.237], ["M6", 52.888, 2.237], ["M6", 54.888, 2.237], ["M6", 56.888, 2.237], ["M6", 36.888, 110.237], ["M6", 38.888, 110.237], ["M6", 40.888, 110.237], ["M6", 42.888, 110.237], ["M6", 44.888, 110.237], ["M6", 46.888, 110.237], ["M6", 48.888, 110.237], ["M6", 50.888, 110.237], ["M6", 52.888, 110.237], ["M6", 54.888, 110.237], ["M6", 56.888, 110.237], ["M6", 36.888, 104.837], ["M6", 38.888, 104.837], ["M6", 40.888, 104.837], ["M6", 42.888, 104.837], ["M6", 44.888, 104.837], ["M6", 46.888, 104.837], ["M6", 48.888, 104.837], ["M6", 50.888, 104.837], ["M6", 52.888, 104.837], ["M6", 54.888, 104.837], ["M6", 56.888, 104.837], ["M6", 36.888, 99.437], ["M6", 38.888, 99.437], ["M6", 40.888, 99.437], ["M6", 42.888, 99.437], ["M6", 44.888, 99.437], ["M6", 46.888, 99.437], ["M6", 48.888, 99.437], ["M6", 50.888, 99.437], ["M6", 52.888, 99.437], ["M6", 54.888, 99.437], ["M6", 56.888, 99.437]]
sources.VSS = [["M6", 1.080, 12.393], ["M6", 3.080, 12.393], ["M6", 5.080, 12.393], ["M6", 1.080, 6.993], ["M6", 3.080, 6.993], ["M6", 5.080, 6.993], ["M6", 1.080, 1.593], ["M6", 3.080, 1.593], ["M6", 5.080, 1.593], ["M6", 1.080, 109.593], ["M6", 3.080, 109.593], ["M6", 5.080, 109.593], ["M6", 1.080, 104.193], ["M6", 3.080, 104.193], ["M6", 5.080, 104.193], ["M6", 1.080, 98.793], ["M6", 3.080, 98.793], ["M6", 5.080, 98.793], ["M6", 36.888, 60.993], ["M6", 38.888, 60.993], ["M6", 40.888, 60.993], ["M6", 42.888, 60.993], ["M6", 44.888, 60.993], ["M6", 46.888, 60.993], ["M6", 48.888, 60.993], ["M6", 50.888, 60.993], ["M6", 52.888, 60.993], ["M6", 54.888, 60.993], ["M6", 56.888, 60.993], ["M6", 36.888, 55.593], ["M6", 38.888, 55.593], ["M6", 40.888, 55.593], ["M6", 42.888, 55.593], ["M6", 44.888, 55.593], ["M6", 46.888, 55.593], ["M6", 48.888, 55.593], ["M6", 50.888, 55.593], ["M6", 52.888, 55.593], ["M6", 54.888, 55.593], ["M6", 56.888, 55.593], ["M6", 36.888, 50.193], ["M6", 38.888, 50.193], ["M6", 40.888, 50.193], ["M6", 42.888, 50.193], ["M6", 44.888, 50.193], ["M6", 46.888, 50.193], ["M6", 48.888, 50.193], ["M6", 50.888, 50.193], ["M6", 52.888, 50.193], ["M6", 54.888, 50.193], ["M6", 56.888, 50.193]]
