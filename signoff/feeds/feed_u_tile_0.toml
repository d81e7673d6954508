# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_0: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 24.872, 63.584], ["M6", 26.872, 63.584], ["M6", 28.872, 63.584], ["M6", 30.872, 63.584], ["M6", 32.872, 63.584], ["M6", 34.872, 63.584], ["M6", 36.872, 63.584], ["M6", 38.872, 63.584], ["M6", 40.872, 63.584], ["M6", 42.872, 63.584], ["M6", 44.872, 63.584], ["M6", 24.872, 61.984], ["M6", 26.872, 61.984], ["M6", 28.872, 61.984], ["M6", 30.872, 61.984], ["M6", 32.872, 61.984], ["M6", 34.872, 61.984], ["M6", 36.872, 61.984], ["M6", 38.872, 61.984], ["M6", 40.872, 61.984], ["M6", 42.872, 61.984], ["M6", 44.872, 61.984], ["M6", 24.872, 60.384], ["M6", 26.872, 60.384], ["M6", 28.872, 60.384], ["M6", 30.872, 60.384], ["M6", 32.872, 60.384], ["M6", 34.872, 60.384], ["M6", 36.872, 60.384], ["M6", 38.872, 60.384], ["M6", 40.872, 60.384], ["M6", 42.872, 60.384], ["M6", 44.872, 60.384], ["M6", 24.872, 58.784], ["M6", 26.872, 58.784], ["M6", 28.872, 58.784], ["M6", 30.872, 58.784], ["M6", 32.872, 58.784], ["M6", 34.872, 58.784], ["M6", 36.872, 58.784], ["M6", 38.872, 58.784], ["M6", 40.872, 58.784], ["M6", 42.872, 58.784], ["M6", 44.872, 58.784], ["M6", 24.872, 57.184], ["M6", 26.872, 57.184], ["M6", 28.872, 57.184], ["M6", 30.872, 57.184], ["M6", 32.872, 57.184], ["M6", 34.872, 57.184], ["M6", 36.872, 57.184], ["M6", 38.872, 57.184], ["M6", 40.872, 57.184], ["M6", 42.872, 57.184], ["M6", 44.872, 57.184], ["M6", 24.872, 55.584], ["M6", 26.872, 55.584], ["M6", 28.872, 55.584], ["M6", 30.872, 55.584], ["M6", 32.872, 55.584], ["M6", 34.872, 55.584], ["M6", 36.872, 55.584], ["M6", 38.872, 55.584], ["M6", 40.872, 55.584], ["M6", 42.872, 55.584], ["M6", 44.872, 55.584], ["M6", 24.872, 53.984], ["M6", 26.872, 53.984], ["M6", 28.872, 53.984], ["M6", 30.872, 53.984], ["M6", 32.872, 53.984], ["M6", 34.872, 53.984], ["M6", 36.872, 53.984], ["M6", 38.872, 53.984], ["M6", 40.872, 53.984], ["M6", 42.872, 53.984], ["M6", 44.872, 53.984], ["M6", 24.872, 52.384], ["M6", 26.872, 52.384], ["M6", 28.872, 52.384], ["M6", 30.872, 52.384], ["M6", 32.872, 52.384], ["M6", 34.872, 52.384], ["M6", 36.872, 52.384], ["M6", 38.872, 52.384], ["M6", 40.872, 52.384], ["M6", 42.872, 52.384], ["M6", 44.872, 52.384], ["M6", 24.872, 50.784], ["M6", 26.872, 50.784], ["M6", 28.872, 50.784], ["M6", 30.872, 50.784], ["M6", 32.872, 50.784], ["M6", 34.872, 50.784], ["M6", 36.872, 50.784], ["M6", 38.872, 50.784], ["M6", 40.872, 50.784], ["M6", 42.872, 50.784], ["M6", 44.872, 50.784], ["M6", 24.872, 49.184], ["M6", 26.872, 49.184], ["M6", 28.872, 49.184], ["M6", 30.872, 49.184], ["M6", 32.872, 49.184], ["M6", 34.872, 49.184], ["M6", 36.872, 49.184], ["M6", 38.872, 49.184], ["M6", 40.872, 49.184], ["M6", 42.872, 49.184], ["M6", 44.872, 49.184], ["M6", 24.872, 47.584], ["M6", 26.872, 47.584], ["M6", 28.872, 47.584], ["M6", 30.872, 47.584], ["M6", 32.872, 47.584], ["M6", 34.872, 47.584], ["M6", 36.872, 47.584], ["M6", 38.872, 47.584], ["M6", 40.872, 47.584], ["M6", 42.872, 47.584], ["M6", 44.872, 47.584], ["M6", 24.872, 45.984], ["M6", 26.872, 45.984], ["M6", 28.872, 45.984], ["M6", 30.872, 45.984], ["M6", 32.872, 45.984], ["M6", 34.872, 45.984], ["M6", 36.872, 45.984], ["M6", 38.872, 45.984], ["M6", 40.872, 45.984], ["M6", 42.872, 45.984], ["M6", 44.872, 45.984], ["M6", 74.872, 12.924], ["M6", 76.872, 12.924], ["M6", 78.872, 12.924], ["M6", 80.872, 12.924], ["M6", 74.872, 11.324], ["M6", 76.872, 11.324], ["M6", 78.872, 11.324], ["M6", 80.872, 11.324], ["M6", 74.872, 9.724], ["M6", 76.872, 9.724], ["M6", 78.872, 9.724], ["M6", 80.872, 9.724], ["M6", 74.872, 8.124], ["M6", 76.872, 8.124], ["M6", 78.872, 8.124], ["M6", 80.872, 8.124], ["M6", 74.872, 6.524], ["M6", 76.872, 6.524], ["M6", 78.872, 6.524], ["M6", 80.872, 6.524], ["M6", 74.872, 4.924], ["M6", 76.872, 4.924], ["M6", 78.872, 4.924], ["M6", 80.872, 4.924], ["M6", 74.872, 3.324], ["M6", 76.872, 3.324], ["M6", 78.872, 3.324], ["M6", 80.872, 3.324], ["M6", 74.872, 1.724], ["M6", 76.872, 1.724], ["M6", 78.872, 1.724], ["M6", 80.872, 1.724], ["M6", 74.872, 113.584], ["M6", 76.872, 113.584], ["M6", 78.872, 113.584], ["M6", 80.872, 113.584], ["M6", 74.872, 111.984], ["M6", 76.872, 111.984], ["M6", 78.872, 111.984], ["M6", 80.872, 111.984], ["M6", 74.872, 110.384], ["M6", 76.872, 110.384], ["M6", 78.872, 110.384], ["M6", 80.872, 110.384], ["M6", 74.872, 108.784], ["M6", 76.872, 108.784], ["M6", 78.872, 108.784], ["M6", 80.872, 108.784], ["M6", 74.872, 107.184], ["M6", 76.872, 107.184], ["M6", 78.872, 107.184], ["M6", 80.872, 107.184], ["M6", 74.872, 105.584], ["M6", 76.872, 105.584], ["M6", 78.872, 105.584], ["M6", 80.872, 105.584], ["M6", 74.872, 103.984], ["M6", 76.872, 103.984], ["M6", 78.872, 103.984], ["M6", 80.872, 103.984], ["M6", 74.872, 102.384], ["M6", 76.872, 102.384], ["M6", 78.872, 102.384], ["M6", 80.872, 102.384], ["M6", 74.872, 100.784], ["M6", 76.872, 100.784], ["M6", 78.872, 100.784], ["M6", 80.872, 100.784], ["M6", 74.872, 99.184], ["M6", 76.872, 99.184], ["M6", 78.872, 99.184], ["M6", 80.872, 99.184], ["M6", 74.872, 97.584], ["M6", 76.872, 97.584], ["M6", 78.872, 97.584], ["M6", 80.872, 97.584], ["M6", 74.872, 95.984], ["M6", 76.872, 95.984], ["M6", 78.872, 95.984], ["M6", 80.872, 95.984]]
sources.VSS = [["M6", 24.872, 12.280], ["M6", 26.872, 12.280], ["M6", 28.872, 12.280], ["M6", 30.872, 12.280], ["M6", 32.872, 12.280], ["M6", 34.872, 12.280], ["M6", 36.872, 12.280], ["M6", 38.872, 12.280], ["M6", 40.872, 12.280], ["M6", 42.872, 12.280], ["M6", 44.872, 12.280], ["M6", 24.872, 10.680], ["M6", 26.872, 10.680], ["M6", 28.872, 10.680], ["M6", 30.872, 10.680], ["M6", 32.872, 10.680], ["M6", 34.872, 10.680], ["M6", 36.872, 10.680], ["M6", 38.872, 10.680], ["M6", 40.872, 10.680], ["M6", 42.872, 10.680], ["M6", 44.872, 10.680], ["M6", 24.872, 9.080], ["M6", 26.872, 9.080], ["M6", 28.872, 9.080], ["M6", 30.872, 9.080], ["M6", 32.872, 9.080], ["M6", 34.872, 9.080], ["M6", 36.872, 9.080], ["M6", 38.872, 9.080], ["M6", 40.872, 9.080], ["M6", 42.872, 9.080], ["M6", 44.872, 9.080], ["M6", 24.872, 7.480], ["M6", 26.872, 7.480], ["M6", 28.872, 7.480], ["M6", 30.872, 7.480], ["M6", 32.872, 7.480], ["M6", 34.872, 7.480], ["M6", 36.872, 7.480], ["M6", 38.872, 7.480], ["M6", 40.872, 7.480], ["M6", 42.872, 7.480], ["M6", 44.872, 7.480], ["M6", 24.872, 5.880], ["M6", 26.872, 5.880], ["M6", 28.872, 5.880], ["M6", 30.872, 5.880], ["M6", 32.872, 5.880], ["M6", 34.872, 5.880], ["M6", 36.872, 5.880], ["M6", 38.872, 5.880], ["M6", 40.872, 5.880], ["M6", 42.872, 5.880], ["M6", 44.872, 5.880], ["M6", 24.872, 4.280], ["M6", 26.872, 4.280], ["M6", 28.872, 4.280], ["M6", 30.872, 4.280], ["M6", 32.872, 4.280], ["M6", 34.872, 4.280], ["M6", 36.872, 4.280], ["M6", 38.872, 4.280], ["M6", 40.872, 4.280], ["M6", 42.872, 4.280], ["M6", 44.872, 4.280], ["M6", 24.872, 2.680], ["M6", 26.872, 2.680], ["M6", 28.872, 2.680], ["M6", 30.872, 2.680], ["M6", 32.872, 2.680], ["M6", 34.872, 2.680], ["M6", 36.872, 2.680], ["M6", 38.872, 2.680], ["M6", 40.872, 2.680], ["M6", 42.872, 2.680], ["M6", 44.872, 2.680], ["M6", 24.872, 1.080], ["M6", 26.872, 1.080], ["M6", 28.872, 1.080], ["M6", 30.872, 1.080], ["M6", 32.872, 1.080], ["M6", 34.872, 1.080], ["M6", 36.872, 1.080], ["M6", 38.872, 1.080], ["M6", 40.872, 1.080], ["M6", 42.872, 1.080], ["M6", 44.872, 1.080], ["M6", 24.872, 112.940], ["M6", 26.872, 112.940], ["M6", 28.872, 112.940], ["M6", 30.872, 112.940], ["M6", 32.872, 112.940], ["M6", 34.872, 112.940], ["M6", 36.872, 112.940], ["M6", 38.872, 112.940], ["M6", 40.872, 112.940], ["M6", 42.872, 112.940], ["M6", 44.872, 112.940], ["M6", 24.872, 111.340], ["M6", 26.872, 111.340], ["M6", 28.872, 111.340], ["M6", 30.872, 111.340], ["M6", 32.872, 111.340], ["M6", 34.872, 111.340], ["M6", 36.872, 111.340], ["M6", 38.872, 111.340], ["M6", 40.872, 111.340], ["M6", 42.872, 111.340], ["M6", 44.872, 111.340], ["M6", 24.872, 109.740], ["M6", 26.872, 109.740], ["M6", 28.872, 109.740], ["M6", 30.872, 109.740], ["M6", 32.872, 109.740], ["M6", 34.872, 109.740], ["M6", 36.872, 109.740], ["M6", 38.872, 109.740], ["M6", 40.872, 109.740], ["M6", 42.872, 109.740], ["M6", 44.872, 109.740], ["M6", 24.872, 108.140], ["M6", 26.872, 108.140], ["M6", 28.872, 108.140], ["M6", 30.872, 108.140], ["M6", 32.872, 108.140], ["M6", 34.872, 108.140], ["M6", 36.872, 108.140], ["M6", 38.872, 108.140], ["M6", 40.872, 108.140], ["M6", 42.872, 108.140], ["M6", 44.872, 108.140], ["M6", 24.872, 106.540], ["M6", 26.872, 106.540], ["M6", 28.872, 106.540], ["M6", 30.872, 106.540], ["M6", 32.872, 106.540], ["M6", 34.872, 106.540], ["M6", 36.872, 106.540], ["M6", 38.872, 106.540], ["M6", 40.872, 106.540], ["M6", 42.872, 106.540], ["M6", 44.872, 106.540], ["M6", 24.872, 104.940], ["M6", 26.872, 104.940], ["M6", 28.872, 104.940], ["M6", 30.872, 104.940], ["M6", 32.872, 104.940], ["M6", 34.872, 104.940], ["M6", 36.872, 104.940], ["M6", 38.872, 104.940], ["M6", 40.872, 104.940], ["M6", 42.872, 104.940], ["M6", 44.872, 104.940], ["M6", 24.872, 103.340], ["M6", 26.872, 103.340], ["M6", 28.872, 103.340], ["M6", 30.872, 103.340], ["M6", 32.872, 103.340], ["M6", 34.872, 103.340], ["M6", 36.872, 103.340], ["M6", 38.872, 103.340], ["M6", 40.872, 103.340], ["M6", 42.872, 103.340], ["M6", 44.872, 103.340], ["M6", 24.872, 101.740], ["M6", 26.872, 101.740], ["M6", 28.872, 101.740], ["M6", 30.872, 101.740], ["M6", 32.872, 101.740], ["M6", 34.872, 101.740], ["M6", 36.872, 101.740], ["M6", 38.872, 101.740], ["M6", 40.872, 101.740], ["M6", 42.872, 101.740], ["M6", 44.872, 101.740], ["M6", 24.872, 100.140], ["M6", 26.872, 100.140], ["M6", 28.872, 100.140], ["M6", 30.872, 100.140], ["M6", 32.872, 100.140], ["M6", 34.872, 100.140], ["M6", 36.872, 100.140], ["M6", 38.872, 100.140], ["M6", 40.872, 100.140], ["M6", 42.872, 100.140], ["M6", 44.872, 100.140], ["M6", 24.872, 98.540], ["M6", 26.872, 98.540], ["M6", 28.872, 98.540], ["M6", 30.872, 98.540], ["M6", 32.872, 98.540], ["M6", 34.872, 98.540], ["M6", 36.872, 98.540], ["M6", 38.872, 98.540], ["M6", 40.872, 98.540], ["M6", 42.872, 98.540], ["M6", 44.872, 98.540], ["M6", 24.872, 96.940], ["M6", 26.872, 96.940], ["M6", 28.872, 96.940], ["M6", 30.872, 96.940], ["M6", 32.872, 96.940], ["M6", 34.872, 96.940], ["M6", 36.872, 96.940], ["M6", 38.872, 96.940], ["M6", 40.872, 96.940], ["M6", 42.872, 96.940], ["M6", 44.872, 96.940], ["M6", 24.872, 95.340], ["M6", 26.872, 95.340], ["M6", 28.872, 95.340], ["M6", 30.872, 95.340], ["M6", 32.872, 95.340], ["M6", 34.872, 95.340], ["M6", 36.872, 95.340], ["M6", 38.872, 95.340], ["M6", 40.872, 95.340], ["M6", 42.872, 95.340], ["M6", 44.872, 95.340], ["M6", 74.872, 62.940], ["M6", 76.872, 62.940], ["M6", 78.872, 62.940], ["M6", 80.872, 62.940], ["M6", 74.872, 61.340], ["M6", 76.872, 61.340], ["M6", 78.872, 61.340], ["M6", 80.872, 61.340], ["M6", 74.872, 59.740], ["M6", 76.872, 59.740], ["M6", 78.872, 59.740], ["M6", 80.872, 59.740], ["M6", 74.872, 58.140], ["M6", 76.872, 58.140], ["M6", 78.872, 58.140], ["M6", 80.872, 58.140], ["M6", 74.872, 56.540], ["M6", 76.872, 56.540], ["M6", 78.872, 56.540], ["M6", 80.872, 56.540], ["M6", 74.872, 54.940], ["M6", 76.872, 54.940], ["M6", 78.872, 54.940], ["M6", 80.872, 54.940], ["M6", 74.872, 53.340], ["M6", 76.872, 53.340], ["M6", 78.872, 53.340], ["M6", 80.872, 53.340], ["M6", 74.872, 51.740], ["M6", 76.872, 51.740], ["M6", 78.872, 51.740], ["M6", 80.872, 51.740], ["M6", 74.872, 50.140], ["M6", 76.872, 50.140], ["M6", 78.872, 50.140], ["M6", 80.872, 50.140], ["M6", 74.872, 48.540], ["M6", 76.872, 48.540], ["M6", 78.872, 48.540], ["M6", 80.872, 48.540], ["M6", 74.872, 46.940], ["M6", 76.872, 46.940], ["M6", 78.872, 46.940], ["M6", 80.872, 46.940], ["M6", 74.872, 45.340], ["M6", 76.872, 45.340], ["M6", 78.872, 45.340], ["M6", 80.872, 45.340]]
