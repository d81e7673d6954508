# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_7: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 61.637], ["M6", 3.080, 61.637], ["M6", 5.080, 61.637], ["M6", 7.080, 61.637], ["M6", 9.080, 61.637], ["M6", 11.080, 61.637], ["M6", 13.080, 61.637], ["M6", 15.080, 61.637], ["M6", 17.080, 61.637], ["M6", 1.080, 56.237], ["M6", 3.080, 56.237], ["M6", 5.080, 56.237], ["M6", 7.080, 56.237], ["M6", 9.080, 56.237], ["M6", 11.080, 56.237], ["M6", 13.080, 56.237], ["M6", 15.080, 56.237], ["M6", 17.080, 56.237], ["M6", 1.080, 50.837], ["M6", 3.080, 50.837], ["M6", 5.080, 50.837], ["M6", 7.080, 50.837], ["M6", 9.080, 50.837], ["M6", 11.080, 50.837], ["M6", 13.080, 50.837], ["M6", 15.080, 50.837], ["M6", 17.080, 50.837], ["M6", 1.080, 45.437], ["M6", 3.080, 45.437], ["M6", 5.080, 45.437], ["M6", 7.080, 45.437], ["M6", 9.080, 45.437], ["M6", 11.080, 45.437], ["M6", 13.080, 45.437], ["M6", 15.080, 45.437], ["M6", 17.080, 45.437], ["M6", 47.224, 13.037], ["M6", 49.224, 13.037], ["M6", 51.224, 13.037], ["M6", 53.224, 13.037], ["M6", 55.224, 13.037], ["M6", 57.224, 13.037], ["M6", 59.224, 13.037], ["M6", 61.224, 13.037], ["M6", 63.224, 13.037], ["M6", 65.224, 13.037], ["M6", 67.224, 13.037], ["M6", 47.224, 7.637], ["M6", 49.224, 7.637], ["M6", 51.224, 7.637], ["M6", 53.224, 7.637], ["M6", 55.224, 7.637], ["M6", 57.224, 7.637], ["M6", 59.224, 7.637], ["M6", 61.224, 7.637], ["M6", 63.224, 7.637], ["M6", 65.224, 7.637], ["M6", 67.224, 7.637], ["M6", 47.224, 2.237], ["M6", 49.224, 2.237], ["M6", 51.224, 2.237], ["M6", 53.224, 2.237], ["M6", 55.224, 2.237], ["M6", 57.224, 2.237], ["M6", 59.224, 2.237], ["M6", 61.224, 2.237], ["M6", 63.224, 2.237], ["M6", 65.224, 2.237], ["M6", 67.224, 2.237], ["M6", 47.224, 110.237], ["M6", 49.224, 110.237], ["M6", 51.224, 110.237], ["M6", 53.224, 110.237], ["M6", 55.224, 110.237], ["M6", 57.224, 110.237], ["M6", 59.224, 110.237], ["M6", 61.224, 110.237], ["M6", 63.224, 110.237], ["M6", 65.224, 110.237], ["M6", 67.224, 110.237], ["M6", 47.224, 104.837], ["M6", 49.224, 104.837], ["M6", 51.224, 104.837], ["M6", 53.224, 104.837], ["M6", 55.224, 104.837], ["M6", 57.224, 104.837], ["M6", 59.224, 104.837], ["M6", 61.224, 104.837], ["M6", 63.224, 104.837], ["M6", 65.224, 104.837], ["M6", 67.224, 104.837], ["M6", 47.224, 99.437], ["M6", 49.224, 99.437], ["M6", 51.224, 99.437], ["M6", 53.224, 99.437], ["M6", 55.224, 99.437], ["M6", 57.224, 99.437], ["M6", 59.224, 99.437], ["M6", 61.224, 99.437], ["M6", 63.224, 99.437], ["M6", 65.224, 99.437], ["M6", 67.224, 99.437]]
sources.VSS = [["M6", 1.080, 12.393], ["M6", 3.080, 12.393], ["M6", 5.080, 12.393], ["M6", 7.080, 12.393], ["M6", 9.080, 12.393], ["M6", 11.080, 12.393], ["M6", 13.080, 12.393], ["M6", 15.080, 12.393], ["M6", 17.080, 12.393], ["M6", 1.080, 6.993], ["M6", 3.080, 6.993], ["M6", 5.080, 6.993], ["M6", 7.080, 6.993], ["M6", 9.080, 6.993], ["M6", 11.080, 6.993], ["M6", 13.080, 6.993], ["M6", 15.080, 6.993], ["M6", 17.080, 6.993], ["M6", 1.080, 1.593], ["M6", 3.080, 1.593], ["M6", 5.080, 1.593], ["M6", 7.080, 1.593], ["M6", 9.080, 1.593], ["M6", 11.080, 1.593], ["M6", 13.080, 1.593], ["M6", 15.080, 1.593], ["M6", 17.080, 1.593], ["M6", 1.080, 109.593], ["M6", 3.080, 109.593], ["M6", 5.080, 109.593], ["M6", 7.080, 109.593], ["M6", 9.080, 109.593], ["M6", 11.080, 109.593], ["M6", 13.080, 109.593], ["M6", 15.080, 109.593], ["M6", 17.080, 109.593], ["M6", 1.080, 104.193], ["M6", 3.080, 104.193], ["M6", 5.080, 104.193], ["M6", 7.080, 104.193], ["M6", 9.080, 104.193], ["M6", 11.080, 104.193], ["M6", 13.080, 104.193], ["M6", 15.080, 104.193], ["M6", 17.080, 104.193], ["M6", 1.080, 98.793], ["M6", 3.080, 98.793], ["M6", 5.080, 98.793], ["M6", 7.080, 98.793], ["M6", 9.080, 98.793], ["M6", 11.080, 98.793], ["M6", 13.080, 98.793], ["M6", 15.080, 98.793], ["M6", 17.080, 98.793], ["M6", 47.224, 60.993], ["M6", 49.224, 60.993], ["M6", 51.224, 60.993], ["M6", 53.224, 60.993], ["M6", 55.224, 60.993], ["M6", 57.224, 60.993], ["M6", 59.224, 60.993], ["M6", 61.224, 60.993], ["M6", 63.224, 60.993], ["M6", 65.224, 60.993], ["M6", 67.224, 60.993], ["M6", 47.224, 55.593], ["M6", 49.224, 55.593], ["M6", 51.224, 55.593], ["M6", 53.224, 55.593], ["M6", 55.224, 55.593], ["M6", 57.224, 55.593], ["M6", 59.224, 55.593], ["M6", 61.224, 55.593], ["M6", 63.224, 55.593], ["M6", 65.224, 55.593], ["M6", 67.224, 55.593], ["M6", 47.224, 50.193], ["M6", 49.224, 50.193], ["M6", 51.224, 50.193], ["M6", 53.224, 50.193], ["M6", 55.224, 50.193], ["M6", 57.224, 50.193], ["M6", 59.224, 50.193], ["M6", 61.224, 50.193], ["M6", 63.224, 50.193], ["M6", 65.224, 50.193], ["M6", 67.224, 50.193]]
