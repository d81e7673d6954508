# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_5: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 26.552, 12.924], ["M6", 28.552, 12.924], ["M6", 30.552, 12.924], ["M6", 32.552, 12.924], ["M6", 34.552, 12.924], ["M6", 36.552, 12.924], ["M6", 38.552, 12.924], ["M6", 40.552, 12.924], ["M6", 42.552, 12.924], ["M6", 44.552, 12.924], ["M6", 46.552, 12.924], ["M6", 26.552, 11.324], ["M6", 28.552, 11.324], ["M6", 30.552, 11.324], ["M6", 32.552, 11.324], ["M6", 34.552, 11.324], ["M6", 36.552, 11.324], ["M6", 38.552, 11.324], ["M6", 40.552, 11.324], ["M6", 42.552, 11.324], ["M6", 44.552, 11.324], ["M6", 46.552, 11.324], ["M6", 26.552, 9.724], ["M6", 28.552, 9.724], ["M6", 30.552, 9.724], ["M6", 32.552, 9.724], ["M6", 34.552, 9.724], ["M6", 36.552, 9.724], ["M6", 38.552, 9.724], ["M6", 40.552, 9.724], ["M6", 42.552, 9.724], ["M6", 44.552, 9.724], ["M6", 46.552, 9.724], ["M6", 26.552, 8.124], ["M6", 28.552, 8.124], ["M6", 30.552, 8.124], ["M6", 32.552, 8.124], ["M6", 34.552, 8.124], ["M6", 36.552, 8.124], ["M6", 38.552, 8.124], ["M6", 40.552, 8.124], ["M6", 42.552, 8.124], ["M6", 44.552, 8.124], ["M6", 46.552, 8.124], ["M6", 26.552, 6.524], ["M6", 28.552, 6.524], ["M6", 30.552, 6.524], ["M6", 32.552, 6.524], ["M6", 34.552, 6.524], ["M6", 36.552, 6.524], ["M6", 38.552, 6.524], ["M6", 40.552, 6.524], ["M6", 42.552, 6.524], ["M6", 44.552, 6.524], ["M6", 46.552, 6.524], ["M6", 26.552, 4.924], ["M6", 28.552, 4.924], ["M6", 30.552, 4.924], ["M6", 32.552, 4.924], ["M6", 34.552, 4.924], ["M6", 36.552, 4.924], ["M6", 38.552, 4.924], ["M6", 40.552, 4.924], ["M6", 42.552, 4.924], ["M6", 44.552, 4.924], ["M6", 46.552, 4.924], ["M6", 26.552, 3.324], ["M6", 28.552, 3.324], ["M6", 30.552, 3.324], ["M6", 32.552, 3.324], ["M6", 34.552, 3.324], ["M6", 36.552, 3.324], ["M6", 38.552, 3.324], ["M6", 40.552, 3.324], ["M6", 42.552, 3.324], ["M6", 44.552, 3.324], ["M6", 46.552, 3.324], ["M6", 26.552, 1.724], ["M6", 28.552, 1.724], ["M6", 30.552, 1.724], ["M6", 32.552, 1.724], ["M6", 34.552, 1.724], ["M6", 36.552, 1.724], ["M6", 38.552, 1.724], ["M6", 40.552, 1.724], ["M6", 42.552, 1.724], ["M6", 44.552, 1.724], ["M6", 46.552, 1.724], ["M6", 26.552, 113.584], ["M6", 28.552, 113.584], ["M6", 30.552, 113.584], ["M6", 32.552, 113.584], ["M6", 34.552, 113.584], ["M6", 36.552, 113.584], ["M6", 38.552, 113.584], ["M6", 40.552, 113.584], ["M6", 42.552, 113.584], ["M6", 44.552, 113.584], ["M6", 46.552, 113.584], ["M6", 26.552, 111.984], ["M6", 28.552, 111.984], ["M6", 30.552, 111.984], ["M6", 32.552, 111.984], ["M6", 34.552, 111.984], ["M6", 36.552, 111.984], ["M6", 38.552, 111.984], ["M6", 40.552, 111.984], ["M6", 42.552, 111.984], ["M6", 44.552, 111.984], ["M6", 46.552, 111.984], ["M6", 26.552, 110.384], ["M6", 28.552, 110.384], ["M6", 30.552, 110.384], ["M6", 32.552, 110.384], ["M6", 34.552, 110.384], ["M6", 36.552, 110.384], ["M6", 38.552, 110.384], ["M6", 40.552, 110.384], ["M6", 42.552, 110.384], ["M6", 44.552, 110.384], ["M6", 46.552, 110.384], ["M6", 26.552, 108.784], ["M6", 28.552, 108.784], ["M6", 30.552, 108.784], ["M6", 32.552, 108.784], ["M6", 34.552, 108.784], ["M6", 36.552, 108.784], ["M6", 38.552, 108.784], ["M6", 40.552, 108.784], ["M6", 42.552, 108.784], ["M6", 44.552, 108.784], ["M6", 46.552, 108.784], ["M6", 26.552, 107.184], ["M6", 28.552, 107.184], ["M6", 30.552, 107.184], ["M6", 32.552, 107.184], ["M6", 34.552, 107.184], ["M6", 36.552, 107.184], ["M6", 38.552, 107.184], ["M6", 40.552, 107.184], ["M6", 42.552, 107.184], ["M6", 44.552, 107.184], ["M6", 46.552, 107.184], ["M6", 26.552, 105.584], ["M6", 28.552, 105.584], ["M6", 30.552, 105.584], ["M6", 32.552, 105.584], ["M6", 34.552, 105.584], ["M6", 36.552, 105.584], ["M6", 38.552, 105.584], ["M6", 40.552, 105.584], ["M6", 42.552, 105.584], ["M6", 44.552, 105.584], ["M6", 46.552, 105.584], ["M6", 26.552, 103.984], ["M6", 28.552, 103.984], ["M6", 30.552, 103.984], ["M6", 32.552, 103.984], ["M6", 34.552, 103.984], ["M6", 36.552, 103.984], ["M6", 38.552, 103.984], ["M6", 40.552, 103.984], ["M6", 42.552, 103.984], ["M6", 44.552, 103.984], ["M6", 46.552, 103.984], ["M6", 26.552, 102.384], ["M6", 28.552, 102.384], ["M6", 30.552, 102.384], ["M6", 32.552, 102.384], ["M6", 34.552, 102.384], ["M6", 36.552, 102.384], ["M6", 38.552, 102.384], ["M6", 40.552, 102.384], ["M6", 42.552, 102.384], ["M6", 44.552, 102.384], ["M6", 46.552, 102.384], ["M6", 26.552, 100.784], ["M6", 28.552, 100.784], ["M6", 30.552, 100.784], ["M6", 32.552, 100.784], ["M6", 34.552, 100.784], ["M6", 36.552, 100.784], ["M6", 38.552, 100.784], ["M6", 40.552, 100.784], ["M6", 42.552, 100.784], ["M6", 44.552, 100.784], ["M6", 46.552, 100.784], ["M6", 26.552, 99.184], ["M6", 28.552, 99.184], ["M6", 30.552, 99.184], ["M6", 32.552, 99.184], ["M6", 34.552, 99.184], ["M6", 36.552, 99.184], ["M6", 38.552, 99.184], ["M6", 40.552, 99.184], ["M6", 42.552, 99.184], ["M6", 44.552, 99.184], ["M6", 46.552, 99.184], ["M6", 26.552, 97.584], ["M6", 28.552, 97.584], ["M6", 30.552, 97.584], ["M6", 32.552, 97.584], ["M6", 34.552, 97.584], ["M6", 36.552, 97.584], ["M6", 38.552, 97.584], ["M6", 40.552, 97.584], ["M6", 42.552, 97.584], ["M6", 44.552, 97.584], ["M6", 46.552, 97.584], ["M6", 26.552, 95.984], ["M6", 28.552, 95.984], ["M6", 30.552, 95.984], ["M6", 32.552, 95.984], ["M6", 34.552, 95.984], ["M6", 36.552, 95.984], ["M6", 38.552, 95.984], ["M6", 40.552, 95.984], ["M6", 42.552, 95.984], ["M6", 44.552, 95.984], ["M6", 46.552, 95.984], ["M6", 76.552, 63.584], ["M6", 78.552, 63.584], ["M6", 80.552, 63.584], ["M6", 76.552, 61.984], ["M6", 78.552, 61.984], ["M6", 80.552, 61.984], ["M6", 76.552, 60.384], ["M6", 78.552, 60.384], ["M6", 80.552, 60.384], ["M6", 76.552, 58.784], ["M6", 78.552, 58.784], ["M6", 80.552, 58.784], ["M6", 76.552, 57.184], ["M6", 78.552, 57.184], ["M6", 80.552, 57.184], ["M6", 76.552, 55.584], ["M6", 78.552, 55.584], ["M6", 80.552, 55.584], ["M6", 76.552, 53.984], ["M6", 78.552, 53.984], ["M6", 80.552, 53.984], ["M6", 76.552, 52.384], ["M6", 78.552, 52.384], ["M6", 80.552, 52.384], ["M6", 76.552, 50.784], ["M6", 78.552, 50.784], ["M6", 80.552, 50.784], ["M6", 76.552, 49.184], ["M6", 78.552, 49.184], ["M6", 80.552, 49.184], ["M6", 76.552, 47.584], ["M6", 78.552, 47.584], ["M6", 80.552, 47.584], ["M6", 76.552, 45.984], ["M6", 78.552, 45.984], ["M6", 80.552, 45.984]]
sources.VSS = [["M6", 26.552, 62.940], ["M6", 28.552, 62.940], ["M6", 30.552, 62.940], ["M6", 32.552, 62.940], ["M6", 34.552, 62.940], ["M6", 36.552, 62.940], ["M6", 38.552, 62.940], ["M6", 40.552, 62.940], ["M6", 42.552, 62.940], ["M6", 44.552, 62.940], ["M6", 46.552, 62.940], ["M6", 26.552, 61.340], ["M6", 28.552, 61.340], ["M6", 30.552, 61.340], ["M6", 32.552, 61.340], ["M6", 34.552, 61.340], ["M6", 36.552, 61.340], ["M6", 38.552, 61.340], ["M6", 40.552, 61.340], ["M6", 42.552, 61.340], ["M6", 44.552, 61.340], ["M6", 46.552, 61.340], ["M6", 26.552, 59.740], ["M6", 28.552, 59.740], ["M6", 30.552, 59.740], ["M6", 32.552, 59.740], ["M6", 34.552, 59.740], ["M6", 36.552, 59.740], ["M6", 38.552, 59.740], ["M6", 40.552, 59.740], ["M6", 42.552, 59.740], ["M6", 44.552, 59.740], ["M6", 46.552, 59.740], ["M6", 26.552, 58.140], ["M6", 28.552, 58.140], ["M6", 30.552, 58.140], ["M6", 32.552, 58.140], ["M6", 34.552, 58.140], ["M6", 36.552, 58.140], ["M6", 38.552, 58.140], ["M6", 40.552, 58.140], ["M6", 42.552, 58.140], ["M6", 44.552, 58.140], ["M6", 46.552, 58.140], ["M6", 26.552, 56.540], ["M6", 28.552, 56.540], ["M6", 30.552, 56.540], ["M6", 32.552, 56.540], ["M6", 34.552, 56.540], ["M6", 36.552, 56.540], ["M6", 38.552, 56.540], ["M6", 40.552, 56.540], ["M6", 42.552, 56.540], ["M6", 44.552, 56.540], ["M6", 46.552, 56.540], ["M6", 26.552, 54.940], ["M6", 28.552, 54.940], ["M6", 30.552, 54.940], ["M6", 32.552, 54.940], ["M6", 34.552, 54.940], ["M6", 36.552, 54.940], ["M6", 38.552, 54.940], ["M6", 40.552, 54.940], ["M6", 42.552, 54.940], ["M6", 44.552, 54.940], ["M6", 46.552, 54.940], ["M6", 26.552, 53.340], ["M6", 28.552, 53.340], ["M6", 30.552, 53.340], ["M6", 32.552, 53.340], ["M6", 34.552, 53.340], ["M6", 36.552, 53.340], ["M6", 38.552, 53.340], ["M6", 40.552, 53.340], ["M6", 42.552, 53.340], ["M6", 44.552, 53.340], ["M6", 46.552, 53.340], ["M6", 26.552, 51.740], ["M6", 28.552, 51.740], ["M6", 30.552, 51.740], ["M6", 32.552, 51.740], ["M6", 34.552, 51.740], ["M6", 36.552, 51.740], ["M6", 38.552, 51.740], ["M6", 40.552, 51.740], ["M6", 42.552, 51.740], ["M6", 44.552, 51.740], ["M6", 46.552, 51.740], ["M6", 26.552, 50.140], ["M6", 28.552, 50.140], ["M6", 30.552, 50.140], ["M6", 32.552, 50.140], ["M6", 34.552, 50.140], ["M6", 36.552, 50.140], ["M6", 38.552, 50.140], ["M6", 40.552, 50.140], ["M6", 42.552, 50.140], ["M6", 44.552, 50.140], ["M6", 46.552, 50.140], ["M6", 26.552, 48.540], ["M6", 28.552, 48.540], ["M6", 30.552, 48.540], ["M6", 32.552, 48.540], ["M6", 34.552, 48.540], ["M6", 36.552, 48.540], ["M6", 38.552, 48.540], ["M6", 40.552, 48.540], ["M6", 42.552, 48.540], ["M6", 44.552, 48.540], ["M6", 46.552, 48.540], ["M6", 26.552, 46.940], ["M6", 28.552, 46.940], ["M6", 30.552, 46.940], ["M6", 32.552, 46.940], ["M6", 34.552, 46.940], ["M6", 36.552, 46.940], ["M6", 38.552, 46.940], ["M6", 40.552, 46.940], ["M6", 42.552, 46.940], ["M6", 44.552, 46.940], ["M6", 46.552, 46.940], ["M6", 26.552, 45.340], ["M6", 28.552, 45.340], ["M6", 30.552, 45.340], ["M6", 32.552, 45.340], ["M6", 34.552, 45.340], ["M6", 36.552, 45.340], ["M6", 38.552, 45.340], ["M6", 40.552, 45.340], ["M6", 42.552, 45.340], ["M6", 44.552, 45.340], ["M6", 46.552, 45.340], ["M6", 76.552, 12.280], ["M6", 78.552, 12.280], ["M6", 80.552, 12.280], ["M6", 82.552, 12.280], ["M6", 76.552, 10.680], ["M6", 78.552, 10.680], ["M6", 80.552, 10.680], ["M6", 82.552, 10.680], ["M6", 76.552, 9.080], ["M6", 78.552, 9.080], ["M6", 80.552, 9.080], ["M6", 82.552, 9.080], ["M6", 76.552, 7.480], ["M6", 78.552, 7.480], ["M6", 80.552, 7.480], ["M6", 82.552, 7.480], ["M6", 76.552, 5.880], ["M6", 78.552, 5.880], ["M6", 80.552, 5.880], ["M6", 82.552, 5.880], ["M6", 76.552, 4.280], ["M6", 78.552, 4.280], ["M6", 80.552, 4.280], ["M6", 82.552, 4.280], ["M6", 76.552, 2.680], ["M6", 78.552, 2.680], ["M6", 80.552, 2.680], ["M6", 82.552, 2.680], ["M6", 76.552, 1.080], ["M6", 78.552, 1.080], ["M6", 80.552, 1.080], ["M6", 82.552, 1.080], ["M6", 76.552, 112.940], ["M6", 78.552, 112.940], ["M6", 80.552, 112.940], ["M6", 82.552, 112.940], ["M6", 76.552, 111.340], ["M6", 78.552, 111.340], ["M6", 80.552, 111.340], ["M6", 82.552, 111.340], ["M6", 76.552, 109.740], ["M6", 78.552, 109.740], ["M6", 80.552, 109.740], ["M6", 82.552, 109.740], ["M6", 76.552, 108.140], ["M6", 78.552, 108.140], ["M6", 80.552, 108.140], ["M6", 82.552, 108.140], ["M6", 76.552, 106.540], ["M6", 78.552, 106.540], ["M6", 80.552, 106.540], ["M6", 82.552, 106.540], ["M6", 76.552, 104.940], ["M6", 78.552, 104.940], ["M6", 80.552, 104.940], ["M6", 82.552, 104.940], ["M6", 76.552, 103.340], ["M6", 78.552, 103.340], ["M6", 80.552, 103.340], ["M6", 82.552, 103.340], ["M6", 76.552, 101.740], ["M6", 78.552, 101.740], ["M6", 80.552, 101.740], ["M6", 82.552, 101.740], ["M6", 76.552, 100.140], ["M6", 78.552, 100.140], ["M6", 80.552, 100.140], ["M6", 82.552, 100.140], ["M6", 76.552, 98.540], ["M6", 78.552, 98.540], ["M6", 80.552, 98.540], ["M6", 82.552, 98.540], ["M6", 76.552, 96.940], ["M6", 78.552, 96.940], ["M6", 80.552, 96.940], ["M6", 82.552, 96.940], ["M6", 76.552, 95.340], ["M6", 78.552, 95.340], ["M6", 80.552, 95.340], ["M6", 82.552, 95.340]]
