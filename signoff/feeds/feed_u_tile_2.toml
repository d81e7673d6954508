# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_2: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 13.037], ["M6", 3.080, 13.037], ["M6", 5.080, 13.037], ["M6", 7.080, 13.037], ["M6", 9.080, 13.037], ["M6", 11.080, 13.037], ["M6", 13.080, 13.037], ["M6", 15.080, 13.037], ["M6", 1.080, 7.637], ["M6", 3.080, 7.637], ["M6", 5.080, 7.637], ["M6", 7.080, 7.637], ["M6", 9.080, 7.637], ["M6", 11.080, 7.637], ["M6", 13.080, 7.637], ["M6", 15.080, 7.637], ["M6", 1.080, 2.237], ["M6", 3.080, 2.237], ["M6", 5.080, 2.237], ["M6", 7.080, 2.237], ["M6", 9.080, 2.237], ["M6", 11.080, 2.237], ["M6", 13.080, 2.237], ["M6", 15.080, 2.237], ["M6", 1.080, 110.237], ["M6", 3.080, 110.237], ["M6", 5.080, 110.237], ["M6", 7.080, 110.237], ["M6", 9.080, 110.237], ["M6", 11.080, 110.237], ["M6", 13.080, 110.237], ["M6", 15.080, 110.237], ["M6", 1.080, 104.837], ["M6", 3.080, 104.837], ["M6", 5.080, 104.837], ["M6", 7.080, 104.837], ["M6", 9.080, 104.837], ["M6", 11.080, 104.837], ["M6", 13.080, 104.837], ["M6", 15.080, 104.837], ["M6", 1.080, 99.437], ["M6", 3.080, 99.437], ["M6", 5.080, 99.437], ["M6", 7.080, 99.437], ["M6", 9.080, 99.437], ["M6", 11.080, 99.437], ["M6", 13.080, 99.437], ["M6", 15.080, 99.437], ["M6", 45.544, 61.637], ["M6", 47.544, 61.637], ["M6", 49.544, 61.637], ["M6", 51.544, 61.637], ["M6", 53.544, 61.637], ["M6", 55.544, 61.637], ["M6", 57.544, 61.637], ["M6", 59.544, 61.637], ["M6", 61.544, 61.637], ["M6", 63.544, 61.637], ["M6", 65.544, 61.637], ["M6", 45.544, 56.237], ["M6", 47.544, 56.237], ["M6", 49.544, 56.237], ["M6", 51.544, 56.237], ["M6", 53.544, 56.237], ["M6", 55.544, 56.237], ["M6", 57.544, 56.237], ["M6", 59.544, 56.237], ["M6", 61.544, 56.237], ["M6", 63.544, 56.237], ["M6", 65.544, 56.237], ["M6", 45.544, 50.837], ["M6", 47.544, 50.837], ["M6", 49.544, 50.837], ["M6", 51.544, 50.837], ["M6", 53.544, 50.837], ["M6", 55.544, 50.837], ["M6", 57.544, 50.837], ["M6", 59.544, 50.837], ["M6", 61.544, 50.837], ["M6", 63.544, 50.837], ["M6", 65.544, 50.837], ["M6", 45.544, 45.437], ["M6", 47.544, 45.437], ["M6", 49.544, 45.437], ["M6", 51.544, 45.437], ["M6", 53.544, 45.437], ["M6", 55.544, 45.437], ["M6", 57.544, 45.437], ["M6", 59.544, 45.437], ["M6", 61.544, 45.437], ["M6", 63.544, 45.437], ["M6", 65.544, 45.437]]
sources.VSS = [["M6", 1.080, 60.993], ["M6", 3.080, 60.993], ["M6", 5.080, 60.993], ["M6", 7.080, 60.993], ["M6", 9.080, 60.993], ["M6", 11.080, 60.993], ["M6", 13.080, 60.993], ["M6", 15.080, 60.993], ["M6", 1.080, 55.593], ["M6", 3.080, 55.593], ["M6", 5.080, 55.593], ["M6", 7.080, 55.593], ["M6", 9.080, 55.593], ["M6", 11.080, 55.593], ["M6", 13.080, 55.593], ["M6", 15.080, 55.593], ["M6", 1.080, 50.193], ["M6", 3.080, 50.193], ["M6", 5.080, 50.193], ["M6", 7.080, 50.193], ["M6", 9.080, 50.193], ["M6", 11.080, 50.193], ["M6", 13.080, 50.193], ["M6", 15.080, 50.193], ["M6", 45.544, 12.393], ["M6", 47.544, 12.393], ["M6", 49.544, 12.393], ["M6", 51.544, 12.393], ["M6", 53.544, 12.393], ["M6", 55.544, 12.393], ["M6", 57.544, 12.393], ["M6", 59.544, 12.393], ["M6", 61.544, 12.393], ["M6", 63.544, 12.393], ["M6", 65.544, 12.393], ["M6", 45.544, 6.993], ["M6", 47.544, 6.993], ["M6", 49.544, 6.993], ["M6", 51.544, 6.993], ["M6", 53.544, 6.993], ["M6", 55.544, 6.993], ["M6", 57.544, 6.993], ["M6", 59.544, 6.993], ["M6", 61.544, 6.993], ["M6", 63.544, 6.993], ["M6", 65.544, 6.993], ["M6", 45.544, 1.593], ["M6", 47.544, 1.593], ["M6", 49.544, 1.593], ["M6", 51.544, 1.593], ["M6", 53.544, 1.593], ["M6", 55.544, 1.593], ["M6", 57.544, 1.593], ["M6", 59.544, 1.593], ["M6", 61.544, 1.593], ["M6", 63.544, 1.593], ["M6", 65.544, 1.593], ["M6", 45.544, 109.593], ["M6", 47.544, 109.593], ["M6", 49.544, 109.593], ["M6", 51.544, 109.593], ["M6", 53.544, 109.593], ["M6", 55.544, 109.593], ["M6", 57.544, 109.593], ["M6", 59.544, 109.593], ["M6", 61.544, 109.593], ["M6", 63.544, 109.593], ["M6", 65.544, 109.593], ["M6", 45.544, 104.193], ["M6", 47.544, 104.193], ["M6", 49.544, 104.193], ["M6", 51.544, 104.193], ["M6", 53.544, 104.193], ["M6", 55.544, 104.193], ["M6", 57.544, 104.193], ["M6", 59.544, 104.193], ["M6", 61.544, 104.193], ["M6", 63.544, 104.193], ["M6", 65.544, 104.193], ["M6", 45.544, 98.793], ["M6", 47.544, 98.793], ["M6", 49.544, 98.793], ["M6", 51.544, 98.793], ["M6", 53.544, 98.793], ["M6", 55.544, 98.793], ["M6", 57.544, 98.793], ["M6", 59.544, 98.793], ["M6", 61.544, 98.793], ["M6", 63.544, 98.793], ["M6", 65.544, 98.793]]
