# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_1: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 12.924], ["M6", 3.080, 12.924], ["M6", 5.080, 12.924], ["M6", 1.080, 11.324], ["M6", 3.080, 11.324], ["M6", 5.080, 11.324], ["M6", 1.080, 9.724], ["M6", 3.080, 9.724], ["M6", 5.080, 9.724], ["M6", 1.080, 8.124], ["M6", 3.080, 8.124], ["M6", 5.080, 8.124], ["M6", 1.080, 6.524], ["M6", 3.080, 6.524], ["M6", 5.080, 6.524], ["M6", 1.080, 4.924], ["M6", 3.080, 4.924], ["M6", 5.080, 4.924], ["M6", 1.080, 3.324], ["M6", 3.080, 3.324], ["M6", 5.080, 3.324], ["M6", 1.080, 1.724], ["M6", 3.080, 1.724], ["M6", 5.080, 1.724], ["M6", 1.080, 113.584], ["M6", 3.080, 113.584], ["M6", 5.080, 113.584], ["M6", 1.080, 111.984], ["M6", 3.080, 111.984], ["M6", 5.080, 111.984], ["M6", 1.080, 110.384], ["M6", 3.080, 110.384], ["M6", 5.080, 110.384], ["M6", 1.080, 108.784], ["M6", 3.080, 108.784], ["M6", 5.080, 108.784], ["M6", 1.080, 107.184], ["M6", 3.080, 107.184], ["M6", 5.080, 107.184], ["M6", 1.080, 105.584], ["M6", 3.080, 105.584], ["M6", 5.080, 105.584], ["M6", 1.080, 103.984], ["M6", 3.080, 103.984], ["M6", 5.080, 103.984], ["M6", 1.080, 102.384], ["M6", 3.080, 102.384], ["M6", 5.080, 102.384], ["M6", 1.080, 100.784], ["M6", 3.080, 100.784], ["M6", 5.080, 100.784], ["M6", 1.080, 99.184], ["M6", 3.080, 99.184], ["M6", 5.080, 99.184], ["M6", 1.080, 97.584], ["M6", 3.080, 97.584], ["M6", 5.080, 97.584], ["M6", 1.080, 95.984], ["M6", 3.080, 95.984], ["M6", 5.080, 95.984], ["M6", 35.208, 63.584], ["M6", 37.208, 63.584], ["M6", 39.208, 63.584], ["M6", 41.208, 63.584], ["M6", 43.208, 63.584], ["M6", 45.208, 63.584], ["M6", 47.208, 63.584], ["M6", 49.208, 63.584], ["M6", 51.208, 63.584], ["M6", 53.208, 63.584], ["M6", 55.208, 63.584], ["M6", 35.208, 61.984], ["M6", 37.208, 61.984], ["M6", 39.208, 61.984], ["M6", 41.208, 61.984], ["M6", 43.208, 61.984], ["M6", 45.208, 61.984], ["M6", 47.208, 61.984], ["M6", 49.208, 61.984], ["M6", 51.208, 61.984], ["M6", 53.208, 61.984], ["M6", 55.208, 61.984], ["M6", 35.208, 60.384], ["M6", 37.208, 60.384], ["M6", 39.208, 60.384], ["M6", 41.208, 60.384], ["M6", 43.208, 60.384], ["M6", 45.208, 60.384], ["M6", 47.208, 60.384], ["M6", 49.208, 60.384], ["M6", 51.208, 60.384], ["M6", 53.208, 60.384], ["M6", 55.208, 60.384], ["M6", 35.208, 58.784], ["M6", 37.208, 58.784], ["M6", 39.208, 58.784], ["M6", 41.208, 58.784], ["M6", 43.208, 58.784], ["M6", 45.208, 58.784], ["M6", 47.208, 58.784], ["M6", 49.208, 58.784], ["M6", 51.208, 58.784], ["M6", 53.208, 58.784], ["M6", 55.208, 58.784], ["M6", 35.208, 57.184], ["M6", 37.208, 57.184], ["M6", 39.208, 57.184], ["M6", 41.208, 57.184], ["M6", 43.208, 57.184], ["M6", 45.208, 57.184], ["M6", 47.208, 57.184], ["M6", 49.208, 57.184], ["M6", 51.208, 57.184], ["M6", 53.208, 57.184], ["M6", 55.208, 57.184], ["M6", 35.208, 55.584], ["M6", 37.208, 55.584], ["M6", 39.208, 55.584], ["M6", 41.208, 55.584], ["M6", 43.208, 55.584], ["M6", 45.208, 55.584], ["M6", 47.208, 55.584], ["M6", 49.208, 55.584], ["M6", 51.208, 55.584], ["M6", 53.208, 55.584], ["M6", 55.208, 55.584], ["M6", 35.208, 53.984], ["M6", 37.208, 53.984], ["M6", 39.208, 53.984], ["M6", 41.208, 53.984], ["M6", 43.208, 53.984], ["M6", 45.208, 53.984], ["M6", 47.208, 53.984], ["M6", 49.208, 53.984], ["M6", 51.208, 53.984], ["M6", 53.208, 53.984], ["M6", 55.208, 53.984], ["M6", 35.208, 52.384], ["M6", 37.208, 52.384], ["M6", 39.208, 52.384], ["M6", 41.208, 52.384], ["M6", 43.208, 52.384], ["M6", 45.208, 52.384], ["M6", 47.208, 52.384], ["M6", 49.208, 52.384], ["M6", 51.208, 52.384], ["M6", 53.208, 52.384], ["M6", 55.208, 52.384], ["M6", 35.208, 50.784], ["M6", 37.208, 50.784], ["M6", 39.208, 50.784], ["M6", 41.208, 50.784], ["M6", 43.208, 50.784], ["M6", 45.208, 50.784], ["M6", 47.208, 50.784], ["M6", 49.208, 50.784], ["M6", 51.208, 50.784], ["M6", 53.208, 50.784], ["M6", 55.208, 50.784], ["M6", 35.208, 49.184], ["M6", 37.208, 49.184], ["M6", 39.208, 49.184], ["M6", 41.208, 49.184], ["M6", 43.208, 49.184], ["M6", 45.208, 49.184], ["M6", 47.208, 49.184], ["M6", 49.208, 49.184], ["M6", 51.208, 49.184], ["M6", 53.208, 49.184], ["M6", 55.208, 49.184], ["M6", 35.208, 47.584], ["M6", 37.208, 47.584], ["M6", 39.208, 47.584], ["M6", 41.208, 47.584], ["M6", 43.208, 47.584], ["M6", 45.208, 47.584], ["M6", 47.208, 47.584], ["M6", 49.208, 47.584], ["M6", 51.208, 47.584], ["M6", 53.208, 47.584], ["M6", 55.208, 47.584], ["M6", 35.208, 45.984], ["M6", 37.208, 45.984], ["M6", 39.208, 45.984], ["M6", 41.208, 45.984], ["M6", 43.208, 45.984], ["M6", 45.208, 45.984], ["M6", 47.208, 45.984], ["M6", 49.208, 45.984], ["M6", 51.208, 45.984], ["M6", 53.208, 45.984], ["M6", 55.208, 45.984]]
sources.VSS = [["M6", 1.080, 62.940], ["M6", 3.080, 62.940], ["M6", 5.080, 62.940], ["M6", 1.080, 61.340], ["M6", 3.080, 61.340], ["M6", 5.080, 61.340], ["M6", 1.080, 59.740], ["M6", 3.080, 59.740], ["M6", 5.080, 59.740], ["M6", 1.080, 58.140], ["M6", 3.080, 58.140], ["M6", 5.080, 58.140], ["M6", 1.080, 56.540], ["M6", 3.080, 56.540], ["M6", 5.080, 56.540], ["M6", 1.080, 54.940], ["M6", 3.080, 54.940], ["M6", 5.080, 54.940], ["M6", 1.080, 53.340], ["M6", 3.080, 53.340], ["M6", 5.080, 53.340], ["M6", 1.080, 51.740], ["M6", 3.080, 51.740], ["M6", 5.080, 51.740], ["M6", 1.080, 50.140], ["M6", 3.080, 50.140], ["M6", 5.080, 50.140], ["M6", 1.080, 48.540], ["M6", 3.080, 48.540], ["M6", 5.080, 48.540], ["M6", 1.080, 46.940], ["M6", 3.080, 46.940], ["M6", 5.080, 46.940], ["M6", 1.080, 45.340], ["M6", 3.080, 45.340], ["M6", 5.080, 45.340], ["M6", 35.208, 12.280], ["M6", 37.208, 12.280], ["M6", 39.208, 12.280], ["M6", 41.208, 12.280], ["M6", 43.208, 12.280], ["M6", 45.208, 12.280], ["M6", 47.208, 12.280], ["M6", 49.208, 12.280], ["M6", 51.208, 12.280], ["M6", 53.208, 12.280], ["M6", 55.208, 12.280], ["M6", 35.208, 10.680], ["M6", 37.208, 10.680], ["M6", 39.208, 10.680], ["M6", 41.208, 10.680], ["M6", 43.208, 10.680], ["M6", 45.208, 10.680], ["M6", 47.208, 10.680], ["M6", 49.208, 10.680], ["M6", 51.208, 10.680], ["M6", 53.208, 10.680], ["M6", 55.208, 10.680], ["M6", 35.208, 9.080], ["M6", 37.208, 9.080], ["M6", 39.208, 9.080], ["M6", 41.208, 9.080], ["M6", 43.208, 9.080], ["M6", 45.208, 9.080], ["M6", 47.208, 9.080], ["M6", 49.208, 9.080], ["M6", 51.208, 9.080], ["M6", 53.208, 9.080], ["M6", 55.208, 9.080], ["M6", 35.208, 7.480], ["M6", 37.208, 7.480], ["M6", 39.208, 7.480], ["M6", 41.208, 7.480], ["M6", 43.208, 7.480], ["M6", 45.208, 7.480], ["M6", 47.208, 7.480], ["M6", 49.208, 7.480], ["M6", 51.208, 7.480], ["M6", 53.208, 7.480], ["M6", 55.208, 7.480], ["M6", 35.208, 5.880], ["M6", 37.208, 5.880], ["M6", 39.208, 5.880], ["M6", 41.208, 5.880], ["M6", 43.208, 5.880], ["M6", 45.208, 5.880], ["M6", 47.208, 5.880], ["M6", 49.208, 5.880], ["M6", 51.208, 5.880], ["M6", 53.208, 5.880], ["M6", 55.208, 5.880], ["M6", 35.208, 4.280], ["M6", 37.208, 4.280], ["M6", 39.208, 4.280], ["M6", 41.208, 4.280], ["M6", 43.208, 4.280], ["M6", 45.208, 4.280], ["M6", 47.208, 4.280], ["M6", 49.208, 4.280], ["M6", 51.208, 4.280], ["M6", 53.208, 4.280], ["M6", 55.208, 4.280], ["M6", 35.208, 2.680], ["M6", 37.208, 2.680], ["M6", 39.208, 2.680], ["M6", 41.208, 2.680], ["M6", 43.208, 2.680], ["M6", 45.208, 2.680], ["M6", 47.208, 2.680], ["M6", 49.208, 2.680], ["M6", 51.208, 2.680], ["M6", 53.208, 2.680], ["M6", 55.208, 2.680], ["M6", 35.208, 1.080], ["M6", 37.208, 1.080], ["M6", 39.208, 1.080], ["M6", 41.208, 1.080], ["M6", 43.208, 1.080], ["M6", 45.208, 1.080], ["M6", 47.208, 1.080], ["M6", 49.208, 1.080], ["M6", 51.208, 1.080], ["M6", 53.208, 1.080], ["M6", 55.208, 1.080], ["M6", 35.208, 112.940], ["M6", 37.208, 112.940], ["M6", 39.208, 112.940], ["M6", 41.208, 112.940], ["M6", 43.208, 112.940], ["M6", 45.208, 112.940], ["M6", 47.208, 112.940], ["M6", 49.208, 112.940], ["M6", 51.208, 112.940], ["M6", 53.208, 112.940], ["M6", 55.208, 112.940], ["M6", 35.208, 111.340], ["M6", 37.208, 111.340], ["M6", 39.208, 111.340], ["M6", 41.208, 111.340], ["M6", 43.208, 111.340], ["M6", 45.208, 111.340], ["M6", 47.208, 111.340], ["M6", 49.208, 111.340], ["M6", 51.208, 111.340], ["M6", 53.208, 111.340], ["M6", 55.208, 111.340], ["M6", 35.208, 109.740], ["M6", 37.208, 109.740], ["M6", 39.208, 109.740], ["M6", 41.208, 109.740], ["M6", 43.208, 109.740], ["M6", 45.208, 109.740], ["M6", 47.208, 109.740], ["M6", 49.208, 109.740], ["M6", 51.208, 109.740], ["M6", 53.208, 109.740], ["M6", 55.208, 109.740], ["M6", 35.208, 108.140], ["M6", 37.208, 108.140], ["M6", 39.208, 108.140], ["M6", 41.208, 108.140], ["M6", 43.208, 108.140], ["M6", 45.208, 108.140], ["M6", 47.208, 108.140], ["M6", 49.208, 108.140], ["M6", 51.208, 108.140], ["M6", 53.208, 108.140], ["M6", 55.208, 108.140], ["M6", 35.208, 106.540], ["M6", 37.208, 106.540], ["M6", 39.208, 106.540], ["M6", 41.208, 106.540], ["M6", 43.208, 106.540], ["M6", 45.208, 106.540], ["M6", 47.208, 106.540], ["M6", 49.208, 106.540], ["M6", 51.208, 106.540], ["M6", 53.208, 106.540], ["M6", 55.208, 106.540], ["M6", 35.208, 104.940], ["M6", 37.208, 104.940], ["M6", 39.208, 104.940], ["M6", 41.208, 104.940], ["M6", 43.208, 104.940], ["M6", 45.208, 104.940], ["M6", 47.208, 104.940], ["M6", 49.208, 104.940], ["M6", 51.208, 104.940], ["M6", 53.208, 104.940], ["M6", 55.208, 104.940], ["M6", 35.208, 103.340], ["M6", 37.208, 103.340], ["M6", 39.208, 103.340], ["M6", 41.208, 103.340], ["M6", 43.208, 103.340], ["M6", 45.208, 103.340], ["M6", 47.208, 103.340], ["M6", 49.208, 103.340], ["M6", 51.208, 103.340], ["M6", 53.208, 103.340], ["M6", 55.208, 103.340], ["M6", 35.208, 101.740], ["M6", 37.208, 101.740], ["M6", 39.208, 101.740], ["M6", 41.208, 101.740], ["M6", 43.208, 101.740], ["M6", 45.208, 101.740], ["M6", 47.208, 101.740], ["M6", 49.208, 101.740], ["M6", 51.208, 101.740], ["M6", 53.208, 101.740], ["M6", 55.208, 101.740], ["M6", 35.208, 100.140], ["M6", 37.208, 100.140], ["M6", 39.208, 100.140], ["M6", 41.208, 100.140], ["M6", 43.208, 100.140], ["M6", 45.208, 100.140], ["M6", 47.208, 100.140], ["M6", 49.208, 100.140], ["M6", 51.208, 100.140], ["M6", 53.208, 100.140], ["M6", 55.208, 100.140], ["M6", 35.208, 98.540], ["M6", 37.208, 98.540], ["M6", 39.208, 98.540], ["M6", 41.208, 98.540], ["M6", 43.208, 98.540], ["M6", 45.208, 98.540], ["M6", 47.208, 98.540], ["M6", 49.208, 98.540], ["M6", 51.208, 98.540], ["M6", 53.208, 98.540], ["M6", 55.208, 98.540], ["M6", 35.208, 96.940], ["M6", 37.208, 96.940], ["M6", 39.208, 96.940], ["M6", 41.208, 96.940], ["M6", 43.208, 96.940], ["M6", 45.208, 96.940], ["M6", 47.208, 96.940], ["M6", 49.208, 96.940], ["M6", 51.208, 96.940], ["M6", 53.208, 96.940], ["M6", 55.208, 96.940], ["M6", 35.208, 95.340], ["M6", 37.208, 95.340], ["M6", 39.208, 95.340], ["M6", 41.208, 95.340], ["M6", 43.208, 95.340], ["M6", 45.208, 95.340], ["M6", 47.208, 95.340], ["M6", 49.208, 95.340], ["M6", 51.208, 95.340], ["M6", 53.208, 95.340], ["M6", 55.208, 95.340]]
