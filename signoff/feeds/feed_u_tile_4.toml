# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_4: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 16.216, 12.924], ["M6", 18.216, 12.924], ["M6", 20.216, 12.924], ["M6", 22.216, 12.924], ["M6", 24.216, 12.924], ["M6", 26.216, 12.924], ["M6", 28.216, 12.924], ["M6", 30.216, 12.924], ["M6", 32.216, 12.924], ["M6", 34.216, 12.924], ["M6", 36.216, 12.924], ["M6", 16.216, 11.324], ["M6", 18.216, 11.324], ["M6", 20.216, 11.324], ["M6", 22.216, 11.324], ["M6", 24.216, 11.324], ["M6", 26.216, 11.324], ["M6", 28.216, 11.324], ["M6", 30.216, 11.324], ["M6", 32.216, 11.324], ["M6", 34.216, 11.324], ["M6", 36.216, 11.324], ["M6", 16.216, 9.724], ["M6", 18.216, 9.724], ["M6", 20.216, 9.724], ["M6", 22.216, 9.724], ["M6", 24.216, 9.724], ["M6", 26.216, 9.724], ["M6", 28.216, 9.724], ["M6", 30.216, 9.724], ["M6", 32.216, 9.724], ["M6", 34.216, 9.724], ["M6", 36.216, 9.724], ["M6", 16.216, 8.124], ["M6", 18.216, 8.124], ["M6", 20.216, 8.124], ["M6", 22.216, 8.124], ["M6", 24.216, 8.124], ["M6", 26.216, 8.124], ["M6", 28.216, 8.124], ["M6", 30.216, 8.124], ["M6", 32.216, 8.124], ["M6", 34.216, 8.124], ["M6", 36.216, 8.124], ["M6", 16.216, 6.524], ["M6", 18.216, 6.524], ["M6", 20.216, 6.524], ["M6", 22.216, 6.524], ["M6", 24.216, 6.524], ["M6", 26.216, 6.524], ["M6", 28.216, 6.524], ["M6", 30.216, 6.524], ["M6", 32.216, 6.524], ["M6", 34.216, 6.524], ["M6", 36.216, 6.524], ["M6", 16.216, 4.924], ["M6", 18.216, 4.924], ["M6", 20.216, 4.924], ["M6", 22.216, 4.924], ["M6", 24.216, 4.924], ["M6", 26.216, 4.924], ["M6", 28.216, 4.924], ["M6", 30.216, 4.924], ["M6", 32.216, 4.924], ["M6", 34.216, 4.924], ["M6", 36.216, 4.924], ["M6", 16.216, 3.324], ["M6", 18.216, 3.324], ["M6", 20.216, 3.324], ["M6", 22.216, 3.324], ["M6", 24.216, 3.324], ["M6", 26.216, 3.324], ["M6", 28.216, 3.324], ["M6", 30.216, 3.324], ["M6", 32.216, 3.324], ["M6", 34.216, 3.324], ["M6", 36.216, 3.324], ["M6", 16.216, 1.724], ["M6", 18.216, 1.724], ["M6", 20.216, 1.724], ["M6", 22.216, 1.724], ["M6", 24.216, 1.724], ["M6", 26.216, 1.724], ["M6", 28.216, 1.724], ["M6", 30.216, 1.724], ["M6", 32.216, 1.724], ["M6", 34.216, 1.724], ["M6", 36.216, 1.724], ["M6", 16.216, 113.584], ["M6", 18.216, 113.584], ["M6", 20.216, 113.584], ["M6", 22.216, 113.584], ["M6", 24.216, 113.584], ["M6", 26.216, 113.584], ["M6", 28.216, 113.584], ["M6", 30.216, 113.584], ["M6", 32.216, 113.584], ["M6", 34.216, 113.584], ["M6", 36.216, 113.584], ["M6", 16.216, 111.984], ["M6", 18.216, 111.984], ["M6", 20.216, 111.984], ["M6", 22.216, 111.984], ["M6", 24.216, 111.984], ["M6", 26.216, 111.984], ["M6", 28.216, 111.984], ["M6", 30.216, 111.984], ["M6", 32.216, 111.984], ["M6", 34.216, 111.984], ["M6", 36.216, 111.984], ["M6", 16.216, 110.384], ["M6", 18.216, 110.384], ["M6", 20.216, 110.384], ["M6", 22.216, 110.384], ["M6", 24.216, 110.384], ["M6", 26.216, 110.384], ["M6", 28.216, 110.384], ["M6", 30.216, 110.384], ["M6", 32.216, 110.384], ["M6", 34.216, 110.384], ["M6", 36.216, 110.384], ["M6", 16.216, 108.784], ["M6", 18.216, 108.784], ["M6", 20.216, 108.784], ["M6", 22.216, 108.784], ["M6", 24.216, 108.784], ["M6", 26.216, 108.784], ["M6", 28.216, 108.784], ["M6", 30.216, 108.784], ["M6", 32.216, 108.784], ["M6", 34.216, 108.784], ["M6", 36.216, 108.784], ["M6", 16.216, 107.184], ["M6", 18.216, 107.184], ["M6", 20.216, 107.184], ["M6", 22.216, 107.184], ["M6", 24.216, 107.184], ["M6", 26.216, 107.184], ["M6", 28.216, 107.184], ["M6", 30.216, 107.184], ["M6", 32.216, 107.184], ["M6", 34.216, 107.184], ["M6", 36.216, 107.184], ["M6", 16.216, 105.584], ["M6", 18.216, 105.584], ["M6", 20.216, 105.584], ["M6", 22.216, 105.584], ["M6", 24.216, 105.584], ["M6", 26.216, 105.584], ["M6", 28.216, 105.584], ["M6", 30.216, 105.584], ["M6", 32.216, 105.584], ["M6", 34.216, 105.584], ["M6", 36.216, 105.584], ["M6", 16.216, 103.984], ["M6", 18.216, 103.984], ["M6", 20.216, 103.984], ["M6", 22.216, 103.984], ["M6", 24.216, 103.984], ["M6", 26.216, 103.984], ["M6", 28.216, 103.984], ["M6", 30.216, 103.984], ["M6", 32.216, 103.984], ["M6", 34.216, 103.984], ["M6", 36.216, 103.984], ["M6", 16.216, 102.384], ["M6", 18.216, 102.384], ["M6", 20.216, 102.384], ["M6", 22.216, 102.384], ["M6", 24.216, 102.384], ["M6", 26.216, 102.384], ["M6", 28.216, 102.384], ["M6", 30.216, 102.384], ["M6", 32.216, 102.384], ["M6", 34.216, 102.384], ["M6", 36.216, 102.384], ["M6", 16.216, 100.784], ["M6", 18.216, 100.784], ["M6", 20.216, 100.784], ["M6", 22.216, 100.784], ["M6", 24.216, 100.784], ["M6", 26.216, 100.784], ["M6", 28.216, 100.784], ["M6", 30.216, 100.784], ["M6", 32.216, 100.784], ["M6", 34.216, 100.784], ["M6", 36.216, 100.784], ["M6", 16.216, 99.184], ["M6", 18.216, 99.184], ["M6", 20.216, 99.184], ["M6", 22.216, 99.184], ["M6", 24.216, 99.184], ["M6", 26.216, 99.184], ["M6", 28.216, 99.184], ["M6", 30.216, 99.184], ["M6", 32.216, 99.184], ["M6", 34.216, 99.184], ["M6", 36.216, 99.184], ["M6", 16.216, 97.584], ["M6", 18.216, 97.584], ["M6", 20.216, 97.584], ["M6", 22.216, 97.584], ["M6", 24.216, 97.584], ["M6", 26.216, 97.584], ["M6", 28.216, 97.584], ["M6", 30.216, 97.584], ["M6", 32.216, 97.584], ["M6", 34.216, 97.584], ["M6", 36.216, 97.584], ["M6", 16.216, 95.984], ["M6", 18.216, 95.984], ["M6", 20.216, 95.984], ["M6", 22.216, 95.984], ["M6", 24.216, 95.984], ["M6", 26.216, 95.984], ["M6", 28.216, 95.984], ["M6", 30.216, 95.984], ["M6", 32.216, 95.984], ["M6", 34.216, 95.984], ["M6", 36.216, 95.984], ["M6", 66.216, 63.584], ["M6", 68.216, 63.584], ["M6", 70.216, 63.584], ["M6", 72.216, 63.584], ["M6", 74.216, 63.584], ["M6", 76.216, 63.584], ["M6", 78.216, 63.584], ["M6", 80.216, 63.584], ["M6", 82.216, 63.584], ["M6", 66.216, 61.984], ["M6", 68.216, 61.984], ["M6", 70.216, 61.984], ["M6", 72.216, 61.984], ["M6", 74.216, 61.984], ["M6", 76.216, 61.984], ["M6", 78.216, 61.984], ["M6", 80.216, 61.984], ["M6", 82.216, 61.984], ["M6", 66.216, 60.384], ["M6", 68.216, 60.384], ["M6", 70.216, 60.384], ["M6", 72.216, 60.384], ["M6", 74.216, 60.384], ["M6", 76.216, 60.384], ["M6", 78.216, 60.384], ["M6", 80.216, 60.384], ["M6", 82.216, 60.384], ["M6", 66.216, 58.784], ["M6", 68.216, 58.784], ["M6", 70.216, 58.784], ["M6", 72.216, 58.784], ["M6", 74.216, 58.784], ["M6", 76.216, 58.784], ["M6", 78.216, 58.784], ["M6", 80.216, 58.784], ["M6", 82.216, 58.784], ["M6", 66.216, 57.184], ["M6", 68.216, 57.184], ["M6", 70.216, 57.184], ["M6", 72.216, 57.184], ["M6", 74.216, 57.184], ["M6", 76.216, 57.184], ["M6", 78.216, 57.184], ["M6", 80.216, 57.184], ["M6", 82.216, 57.184], ["M6", 66.216, 55.584], ["M6", 68.216, 55.584], ["M6", 70.216, 55.584], ["M6", 72.216, 55.584], ["M6", 74.216, 55.584], ["M6", 76.216, 55.584], ["M6", 78.216, 55.584], ["M6", 80.216, 55.584], ["M6", 82.216, 55.584], ["M6", 66.216, 53.984], ["M6", 68.216, 53.984], ["M6", 70.216, 53.984], ["M6", 72.216, 53.984], ["M6", 74.216, 53.984], ["M6", 76.216, 53.984], ["M6", 78.216, 53.984], ["M6", 80.216, 53.984], ["M6", 82.216, 53.984], ["M6", 66.216, 52.384], ["M6", 68.216, 52.384], ["M6", 70.216, 52.384], ["M6", 72.216, 52.384], ["M6", 74.216, 52.384], ["M6", 76.216, 52.384], ["M6", 78.216, 52.384], ["M6", 80.216, 52.384], ["M6", 82.216, 52.384], ["M6", 66.216, 50.784], ["M6", 68.216, 50.784], ["M6", 70.216, 50.784], ["M6", 72.216, 50.784], ["M6", 74.216, 50.784], ["M6", 76.216, 50.784], ["M6", 78.216, 50.784], ["M6", 80.216, 50.784], ["M6", 82.216, 50.784], ["M6", 66.216, 49.184], ["M6", 68.216, 49.184], ["M6", 70.216, 49.184], ["M6", 72.216, 49.184], ["M6", 74.216, 49.184], ["M6", 76.216, 49.184], ["M6", 78.216, 49.184], ["M6", 80.216, 49.184], ["M6", 82.216, 49.184], ["M6", 66.216, 47.584], ["M6", 68.216, 47.584], ["M6", 70.216, 47.584], ["M6", 72.216, 47.584], ["M6", 74.216, 47.584], ["M6", 76.216, 47.584], ["M6", 78.216, 47.584], ["M6", 80.216, 47.584], ["M6", 82.216, 47.584], ["M6", 66.216, 45.984], ["M6", 68.216, 45.984], ["M6", 70.216, 45.984], ["M6", 72.216, 45.984], ["M6", 74.216, 45.984], ["M6", 76.216, 45.984], ["M6", 78.216, 45.984], ["M6", 80.216, 45.984], ["M6", 82.216, 45.984]]
sources.VSS = [["M6", 16.216, 62.940], ["M6", 18.216, 62.940], ["M6", 20.216, 62.940], ["M6", 22.216, 62.940], ["M6", 24.216, 62.940], ["M6", 26.216, 62.940], ["M6", 28.216, 62.940], ["M6", 30.216, 62.940], ["M6", 32.216, 62.940], ["M6", 34.216, 62.940], ["M6", 36.216, 62.940], ["M6", 16.216, 61.340], ["M6", 18.216, 61.340], ["M6", 20.216, 61.340], ["M6", 22.216, 61.340], ["M6", 24.216, 61.340], ["M6", 26.216, 61.340], ["M6", 28.216, 61.340], ["M6", 30.216, 61.340], ["M6", 32.216, 61.340], ["M6", 34.216, 61.340], ["M6", 36.216, 61.340], ["M6", 16.216, 59.740], ["M6", 18.216, 59.740], ["M6", 20.216, 59.740], ["M6", 22.216, 59.740], ["M6", 24.216, 59.740], ["M6", 26.216, 59.740], ["M6", 28.216, 59.740], ["M6", 30.216, 59.740], ["M6", 32.216, 59.740], ["M6", 34.216, 59.740], ["M6", 36.216, 59.740], ["M6", 16.216, 58.140], ["M6", 18.216, 58.140], ["M6", 20.216, 58.140], ["M6", 22.216, 58.140], ["M6", 24.216, 58.140], ["M6", 26.216, 58.140], ["M6", 28.216, 58.140], ["M6", 30.216, 58.140], ["M6", 32.216, 58.140], ["M6", 34.216, 58.140], ["M6", 36.216, 58.140], ["M6", 16.216, 56.540], ["M6", 18.216, 56.540], ["M6", 20.216, 56.540], ["M6", 22.216, 56.540], ["M6", 24.216, 56.540], ["M6", 26.216, 56.540], ["M6", 28.216, 56.540], ["M6", 30.216, 56.540], ["M6", 32.216, 56.540], ["M6", 34.216, 56.540], ["M6", 36.216, 56.540], ["M6", 16.216, 54.940], ["M6", 18.216, 54.940], ["M6", 20.216, 54.940], ["M6", 22.216, 54.940], ["M6", 24.216, 54.940], ["M6", 26.216, 54.940], ["M6", 28.216, 54.940], ["M6", 30.216, 54.940], ["M6", 32.216, 54.940], ["M6", 34.216, 54.940], ["M6", 36.216, 54.940], ["M6", 16.216, 53.340], ["M6", 18.216, 53.340], ["M6", 20.216, 53.340], ["M6", 22.216, 53.340], ["M6", 24.216, 53.340], ["M6", 26.216, 53.340], ["M6", 28.216, 53.340], ["M6", 30.216, 53.340], ["M6", 32.216, 53.340], ["M6", 34.216, 53.340], ["M6", 36.216, 53.340], ["M6", 16.216, 51.740], ["M6", 18.216, 51.740], ["M6", 20.216, 51.740], ["M6", 22.216, 51.740], ["M6", 24.216, 51.740], ["M6", 26.216, 51.740], ["M6", 28.216, 51.740], ["M6", 30.216, 51.740], ["M6", 32.216, 51.740], ["M6", 34.216, 51.740], ["M6", 36.216, 51.740], ["M6", 16.216, 50.140], ["M6", 18.216, 50.140], ["M6", 20.216, 50.140], ["M6", 22.216, 50.140], ["M6", 24.216, 50.140], ["M6", 26.216, 50.140], ["M6", 28.216, 50.140], ["M6", 30.216, 50.140], ["M6", 32.216, 50.140], ["M6", 34.216, 50.140], ["M6", 36.216, 50.140], ["M6", 16.216, 48.540], ["M6", 18.216, 48.540], ["M6", 20.216, 48.540], ["M6", 22.216, 48.540], ["M6", 24.216, 48.540], ["M6", 26.216, 48.540], ["M6", 28.216, 48.540], ["M6", 30.216, 48.540], ["M6", 32.216, 48.540], ["M6", 34.216, 48.540], ["M6", 36.216, 48.540], ["M6", 16.216, 46.940], ["M6", 18.216, 46.940], ["M6", 20.216, 46.940], ["M6", 22.216, 46.940], ["M6", 24.216, 46.940], ["M6", 26.216, 46.940], ["M6", 28.216, 46.940], ["M6", 30.216, 46.940], ["M6", 32.216, 46.940], ["M6", 34.216, 46.940], ["M6", 36.216, 46.940], ["M6", 16.216, 45.340], ["M6", 18.216, 45.340], ["M6", 20.216, 45.340], ["M6", 22.216, 45.340], ["M6", 24.216, 45.340], ["M6", 26.216, 45.340], ["M6", 28.216, 45.340], ["M6", 30.216, 45.340], ["M6", 32.216, 45.340], ["M6", 34.216, 45.340], ["M6", 36.216, 45.340], ["M6", 66.216, 12.280], ["M6", 68.216, 12.280], ["M6", 70.216, 12.280], ["M6", 72.216, 12.280], ["M6", 74.216, 12.280], ["M6", 76.216, 12.280], ["M6", 78.216, 12.280], ["M6", 80.216, 12.280], ["M6", 82.216, 12.280], ["M6", 66.216, 10.680], ["M6", 68.216, 10.680], ["M6", 70.216, 10.680], ["M6", 72.216, 10.680], ["M6", 74.216, 10.680], ["M6", 76.216, 10.680], ["M6", 78.216, 10.680], ["M6", 80.216, 10.680], ["M6", 82.216, 10.680], ["M6", 66.216, 9.080], ["M6", 68.216, 9.080], ["M6", 70.216, 9.080], ["M6", 72.216, 9.080], ["M6", 74.216, 9.080], ["M6", 76.216, 9.080], ["M6", 78.216, 9.080], ["M6", 80.216, 9.080], ["M6", 82.216, 9.080], ["M6", 66.216, 7.480], ["M6", 68.216, 7.480], ["M6", 70.216, 7.480], ["M6", 72.216, 7.480], ["M6", 74.216, 7.480], ["M6", 76.216, 7.480], ["M6", 78.216, 7.480], ["M6", 80.216, 7.480], ["M6", 82.216, 7.480], ["M6", 66.216, 5.880], ["M6", 68.216, 5.880], ["M6", 70.216, 5.880], ["M6", 72.216, 5.880], ["M6", 74.216, 5.880], ["M6", 76.216, 5.880], ["M6", 78.216, 5.880], ["M6", 80.216, 5.880], ["M6", 82.216, 5.880], ["M6", 66.216, 4.280], ["M6", 68.216, 4.280], ["M6", 70.216, 4.280], ["M6", 72.216, 4.280], ["M6", 74.216, 4.280], ["M6", 76.216, 4.280], ["M6", 78.216, 4.280], ["M6", 80.216, 4.280], ["M6", 82.216, 4.280], ["M6", 66.216, 2.680], ["M6", 68.216, 2.680], ["M6", 70.216, 2.680], ["M6", 72.216, 2.680], ["M6", 74.216, 2.680], ["M6", 76.216, 2.680], ["M6", 78.216, 2.680], ["M6", 80.216, 2.680], ["M6", 82.216, 2.680], ["M6", 66.216, 1.080], ["M6", 68.216, 1.080], ["M6", 70.216, 1.080], ["M6", 72.216, 1.080], ["M6", 74.216, 1.080], ["M6", 76.216, 1.080], ["M6", 78.216, 1.080], ["M6", 80.216, 1.080], ["M6", 82.216, 1.080], ["M6", 66.216, 112.940], ["M6", 68.216, 112.940], ["M6", 70.216, 112.940], ["M6", 72.216, 112.940], ["M6", 74.216, 112.940], ["M6", 76.216, 112.940], ["M6", 78.216, 112.940], ["M6", 80.216, 112.940], ["M6", 82.216, 112.940], ["M6", 66.216, 111.340], ["M6", 68.216, 111.340], ["M6", 70.216, 111.340], ["M6", 72.216, 111.340], ["M6", 74.216, 111.340], ["M6", 76.216, 111.340], ["M6", 78.216, 111.340], ["M6", 80.216, 111.340], ["M6", 82.216, 111.340], ["M6", 66.216, 109.740], ["M6", 68.216, 109.740], ["M6", 70.216, 109.740], ["M6", 72.216, 109.740], ["M6", 74.216, 109.740], ["M6", 76.216, 109.740], ["M6", 78.216, 109.740], ["M6", 80.216, 109.740], ["M6", 82.216, 109.740], ["M6", 66.216, 108.140], ["M6", 68.216, 108.140], ["M6", 70.216, 108.140], ["M6", 72.216, 108.140], ["M6", 74.216, 108.140], ["M6", 76.216, 108.140], ["M6", 78.216, 108.140], ["M6", 80.216, 108.140], ["M6", 82.216, 108.140], ["M6", 66.216, 106.540], ["M6", 68.216, 106.540], ["M6", 70.216, 106.540], ["M6", 72.216, 106.540], ["M6", 74.216, 106.540], ["M6", 76.216, 106.540], ["M6", 78.216, 106.540], ["M6", 80.216, 106.540], ["M6", 82.216, 106.540], ["M6", 66.216, 104.940], ["M6", 68.216, 104.940], ["M6", 70.216, 104.940], ["M6", 72.216, 104.940], ["M6", 74.216, 104.940], ["M6", 76.216, 104.940], ["M6", 78.216, 104.940], ["M6", 80.216, 104.940], ["M6", 82.216, 104.940], ["M6", 66.216, 103.340], ["M6", 68.216, 103.340], ["M6", 70.216, 103.340], ["M6", 72.216, 103.340], ["M6", 74.216, 103.340], ["M6", 76.216, 103.340], ["M6", 78.216, 103.340], ["M6", 80.216, 103.340], ["M6", 82.216, 103.340], ["M6", 66.216, 101.740], ["M6", 68.216, 101.740], ["M6", 70.216, 101.740], ["M6", 72.216, 101.740], ["M6", 74.216, 101.740], ["M6", 76.216, 101.740], ["M6", 78.216, 101.740], ["M6", 80.216, 101.740], ["M6", 82.216, 101.740], ["M6", 66.216, 100.140], ["M6", 68.216, 100.140], ["M6", 70.216, 100.140], ["M6", 72.216, 100.140], ["M6", 74.216, 100.140], ["M6", 76.216, 100.140], ["M6", 78.216, 100.140], ["M6", 80.216, 100.140], ["M6", 82.216, 100.140], ["M6", 66.216, 98.540], ["M6", 68.216, 98.540], ["M6", 70.216, 98.540], ["M6", 72.216, 98.540], ["M6", 74.216, 98.540], ["M6", 76.216, 98.540], ["M6", 78.216, 98.540], ["M6", 80.216, 98.540], ["M6", 82.216, 98.540], ["M6", 66.216, 96.940], ["M6", 68.216, 96.940], ["M6", 70.216, 96.940], ["M6", 72.216, 96.940], ["M6", 74.216, 96.940], ["M6", 76.216, 96.940], ["M6", 78.216, 96.940], ["M6", 80.216, 96.940], ["M6", 82.216, 96.940], ["M6", 66.216, 95.340], ["M6", 68.216, 95.340], ["M6", 70.216, 95.340], ["M6", 72.216, 95.340], ["M6", 74.216, 95.340], ["M6", 76.216, 95.340], ["M6", 78.216, 95.340], ["M6", 80.216, 95.340], ["M6", 82.216, 95.340]]
