# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_3: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 5.880, 12.924], ["M6", 7.880, 12.924], ["M6", 9.880, 12.924], ["M6", 11.880, 12.924], ["M6", 13.880, 12.924], ["M6", 15.880, 12.924], ["M6", 17.880, 12.924], ["M6", 19.880, 12.924], ["M6", 21.880, 12.924], ["M6", 23.880, 12.924], ["M6", 25.880, 12.924], ["M6", 5.880, 11.324], ["M6", 7.880, 11.324], ["M6", 9.880, 11.324], ["M6", 11.880, 11.324], ["M6", 13.880, 11.324], ["M6", 15.880, 11.324], ["M6", 17.880, 11.324], ["M6", 19.880, 11.324], ["M6", 21.880, 11.324], ["M6", 23.880, 11.324], ["M6", 25.880, 11.324], ["M6", 5.880, 9.724], ["M6", 7.880, 9.724], ["M6", 9.880, 9.724], ["M6", 11.880, 9.724], ["M6", 13.880, 9.724], ["M6", 15.880, 9.724], ["M6", 17.880, 9.724], ["M6", 19.880, 9.724], ["M6", 21.880, 9.724], ["M6", 23.880, 9.724], ["M6", 25.880, 9.724], ["M6", 5.880, 8.124], ["M6", 7.880, 8.124], ["M6", 9.880, 8.124], ["M6", 11.880, 8.124], ["M6", 13.880, 8.124], ["M6", 15.880, 8.124], ["M6", 17.880, 8.124], ["M6", 19.880, 8.124], ["M6", 21.880, 8.124], ["M6", 23.880, 8.124], ["M6", 25.880, 8.124], ["M6", 5.880, 6.524], ["M6", 7.880, 6.524], ["M6", 9.880, 6.524], ["M6", 11.880, 6.524], ["M6", 13.880, 6.524], ["M6", 15.880, 6.524], ["M6", 17.880, 6.524], ["M6", 19.880, 6.524], ["M6", 21.880, 6.524], ["M6", 23.880, 6.524], ["M6", 25.880, 6.524], ["M6", 5.880, 4.924], ["M6", 7.880, 4.924], ["M6", 9.880, 4.924], ["M6", 11.880, 4.924], ["M6", 13.880, 4.924], ["M6", 15.880, 4.924], ["M6", 17.880, 4.924], ["M6", 19.880, 4.924], ["M6", 21.880, 4.924], ["M6", 23.880, 4.924], ["M6", 25.880, 4.924], ["M6", 5.880, 3.324], ["M6", 7.880, 3.324], ["M6", 9.880, 3.324], ["M6", 11.880, 3.324], ["M6", 13.880, 3.324], ["M6", 15.880, 3.324], ["M6", 17.880, 3.324], ["M6", 19.880, 3.324], ["M6", 21.880, 3.324], ["M6", 23.880, 3.324], ["M6", 25.880, 3.324], ["M6", 5.880, 1.724], ["M6", 7.880, 1.724], ["M6", 9.880, 1.724], ["M6", 11.880, 1.724], ["M6", 13.880, 1.724], ["M6", 15.880, 1.724], ["M6", 17.880, 1.724], ["M6", 19.880, 1.724], ["M6", 21.880, 1.724], ["M6", 23.880, 1.724], ["M6", 25.880, 1.724], ["M6", 5.880, 113.584], ["M6", 7.880, 113.584], ["M6", 9.880, 113.584], ["M6", 11.880, 113.584], ["M6", 13.880, 113.584], ["M6", 15.880, 113.584], ["M6", 17.880, 113.584], ["M6", 19.880, 113.584], ["M6", 21.880, 113.584], ["M6", 23.880, 113.584], ["M6", 25.880, 113.584], ["M6", 5.880, 111.984], ["M6", 7.880, 111.984], ["M6", 9.880, 111.984], ["M6", 11.880, 111.984], ["M6", 13.880, 111.984], ["M6", 15.880, 111.984], ["M6", 17.880, 111.984], ["M6", 19.880, 111.984], ["M6", 21.880, 111.984], ["M6", 23.880, 111.984], ["M6", 25.880, 111.984], ["M6", 5.880, 110.384], ["M6", 7.880, 110.384], ["M6", 9.880, 110.384], ["M6", 11.880, 110.384], ["M6", 13.880, 110.384], ["M6", 15.880, 110.384], ["M6", 17.880, 110.384], ["M6", 19.880, 110.384], ["M6", 21.880, 110.384], ["M6", 23.880, 110.384], ["M6", 25.880, 110.384], ["M6", 5.880, 108.784], ["M6", 7.880, 108.784], ["M6", 9.880, 108.784], ["M6", 11.880, 108.784], ["M6", 13.880, 108.784], ["M6", 15.880, 108.784], ["M6", 17.880, 108.784], ["M6", 19.880, 108.784], ["M6", 21.880, 108.784], ["M6", 23.880, 108.784], ["M6", 25.880, 108.784], ["M6", 5.880, 107.184], ["M6", 7.880, 107.184], ["M6", 9.880, 107.184], ["M6", 11.880, 107.184], ["M6", 13.880, 107.184], ["M6", 15.880, 107.184], ["M6", 17.880, 107.184], ["M6", 19.880, 107.184], ["M6", 21.880, 107.184], ["M6", 23.880, 107.184], ["M6", 25.880, 107.184], ["M6", 5.880, 105.584], ["M6", 7.880, 105.584], ["M6", 9.880, 105.584], ["M6", 11.880, 105.584], ["M6", 13.880, 105.584], ["M6", 15.880, 105.584], ["M6", 17.880, 105.584], ["M6", 19.880, 105.584], ["M6", 21.880, 105.584], ["M6", 23.880, 105.584], ["M6", 25.880, 105.584], ["M6", 5.880, 103.984], ["M6", 7.880, 103.984], ["M6", 9.880, 103.984], ["M6", 11.880, 103.984], ["M6", 13.880, 103.984], ["M6", 15.880, 103.984], ["M6", 17.880, 103.984], ["M6", 19.880, 103.984], ["M6", 21.880, 103.984], ["M6", 23.880, 103.984], ["M6", 25.880, 103.984], ["M6", 5.880, 102.384], ["M6", 7.880, 102.384], ["M6", 9.880, 102.384], ["M6", 11.880, 102.384], ["M6", 13.880, 102.384], ["M6", 15.880, 102.384], ["M6", 17.880, 102.384], ["M6", 19.880, 102.384], ["M6", 21.880, 102.384], ["M6", 23.880, 102.384], ["M6", 25.880, 102.384], ["M6", 5.880, 100.784], ["M6", 7.880, 100.784], ["M6", 9.880, 100.784], ["M6", 11.880, 100.784], ["M6", 13.880, 100.784], ["M6", 15.880, 100.784], ["M6", 17.880, 100.784], ["M6", 19.880, 100.784], ["M6", 21.880, 100.784], ["M6", 23.880, 100.784], ["M6", 25.880, 100.784], ["M6", 5.880, 99.184], ["M6", 7.880, 99.184], ["M6", 9.880, 99.184], ["M6", 11.880, 99.184], ["M6", 13.880, 99.184], ["M6", 15.880, 99.184], ["M6", 17.880, 99.184], ["M6", 19.880, 99.184], ["M6", 21.880, 99.184], ["M6", 23.880, 99.184], ["M6", 25.880, 99.184], ["M6", 5.880, 97.584], ["M6", 7.880, 97.584], ["M6", 9.880, 97.584], ["M6", 11.880, 97.584], ["M6", 13.880, 97.584], ["M6", 15.880, 97.584], ["M6", 17.880, 97.584], ["M6", 19.880, 97.584], ["M6", 21.880, 97.584], ["M6", 23.880, 97.584], ["M6", 25.880, 97.584], ["M6", 5.880, 95.984], ["M6", 7.880, 95.984], ["M6", 9.880, 95.984], ["M6", 11.880, 95.984], ["M6", 13.880, 95.984], ["M6", 15.880, 95.984], ["M6", 17.880, 95.984], ["M6", 19.880, 95.984], ["M6", 21.880, 95.984], ["M6", 23.880, 95.984], ["M6", 25.880, 95.984], ["M6", 55.880, 63.584], ["M6", 57.880, 63.584], ["M6", 59.880, 63.584], ["M6", 61.880, 63.584], ["M6", 63.880, 63.584], ["M6", 65.880, 63.584], ["M6", 67.880, 63.584], ["M6", 69.880, 63.584], ["M6", 71.880, 63.584], ["M6", 73.880, 63.584], ["M6", 75.880, 63.584], ["M6", 55.880, 61.984], ["M6", 57.880, 61.984], ["M6", 59.880, 61.984], ["M6", 61.880, 61.984], ["M6", 63.880, 61.984], ["M6", 65.880, 61.984], ["M6", 67.880, 61.984], ["M6", 69.880, 61.984], ["M6", 71.880, 61.984], ["M6", 73.880, 61.984], ["M6", 75.880, 61.984], ["M6", 55.880, 60.384], ["M6", 57.880, 60.384], ["M6", 59.880, 60.384], ["M6", 61.880, 60.384], ["M6", 63.880, 60.384], ["M6", 65.880, 60.384], ["M6", 67.880, 60.384], ["M6", 69.880, 60.384], ["M6", 71.880, 60.384], ["M6", 73.880, 60.384], ["M6", 75.880, 60.384], ["M6", 55.880, 58.784], ["M6", 57.880, 58.784], ["M6", 59.880, 58.784], ["M6", 61.880, 58.784], ["M6", 63.880, 58.784], ["M6", 65.880, 58.784], ["M6", 67.880, 58.784], ["M6", 69.880, 58.784], ["M6", 71.880, 58.784], ["M6", 73.880, 58.784], ["M6", 75.880, 58.784], ["M6", 55.880, 57.184], ["M6", 57.880, 57.184], ["M6", 59.880, 57.184], ["M6", 61.880, 57.184], ["M6", 63.880, 57.184], ["M6", 65.880, 57.184], ["M6", 67.880, 57.184], ["M6", 69.880, 57.184], ["M6", 71.880, 57.184], ["M6", 73.880, 57.184], ["M6", 75.880, 57.184], ["M6", 55.880, 55.584], ["M6", 57.880, 55.584], ["M6", 59.880, 55.584], ["M6", 61.880, 55.584], ["M6", 63.880, 55.584], ["M6", 65.880, 55.584], ["M6", 67.880, 55.584], ["M6", 69.880, 55.584], ["M6", 71.880, 55.584], ["M6", 73.880, 55.584], ["M6", 75.880, 55.584], ["M6", 55.880, 53.984], ["M6", 57.880, 53.984], ["M6", 59.880, 53.984], ["M6", 61.880, 53.984], ["M6", 63.880, 53.984], ["M6", 65.880, 53.984], ["M6", 67.880, 53.984], ["M6", 69.880, 53.984], ["M6", 71.880, 53.984], ["M6", 73.880, 53.984], ["M6", 75.880, 53.984], ["M6", 55.880, 52.384], ["M6", 57.880, 52.384], ["M6", 59.880, 52.384], ["M6", 61.880, 52.384], ["M6", 63.880, 52.384], ["M6", 65.880, 52.384], ["M6", 67.880, 52.384], ["M6", 69.880, 52.384], ["M6", 71.880, 52.384], ["M6", 73.880, 52.384], ["M6", 75.880, 52.384], ["M6", 55.880, 50.784], ["M6", 57.880, 50.784], ["M6", 59.880, 50.784], ["M6", 61.880, 50.784], ["M6", 63.880, 50.784], ["M6", 65.880, 50.784], ["M6", 67.880, 50.784], ["M6", 69.880, 50.784], ["M6", 71.880, 50.784], ["M6", 73.880, 50.784], ["M6", 75.880, 50.784], ["M6", 55.880, 49.184], ["M6", 57.880, 49.184], ["M6", 59.880, 49.184], ["M6", 61.880, 49.184], ["M6", 63.880, 49.184], ["M6", 65.880, 49.184], ["M6", 67.880, 49.184], ["M6", 69.880, 49.184], ["M6", 71.880, 49.184], ["M6", 73.880, 49.184], ["M6", 75.880, 49.184], ["M6", 55.880, 47.584], ["M6", 57.880, 47.584], ["M6", 59.880, 47.584], ["M6", 61.880, 47.584], ["M6", 63.880, 47.584], ["M6", 65.880, 47.584], ["M6", 67.880, 47.584], ["M6", 69.880, 47.584], ["M6", 71.880, 47.584], ["M6", 73.880, 47.584], ["M6", 75.880, 47.584], ["M6", 55.880, 45.984], ["M6", 57.880, 45.984], ["M6", 59.880, 45.984], ["M6", 61.880, 45.984], ["M6", 63.880, 45.984], ["M6", 65.880, 45.984], ["M6", 67.880, 45.984], ["M6", 69.880, 45.984], ["M6", 71.880, 45.984], ["M6", 73.880, 45.984], ["M6", 75.880, 45.984]]
sources.VSS = [["M6", 5.880, 62.940], ["M6", 7.880, 62.940], ["M6", 9.880, 62.940], ["M6", 11.880, 62.940], ["M6", 13.880, 62.940], ["M6", 15.880, 62.940], ["M6", 17.880, 62.940], ["M6", 19.880, 62.940], ["M6", 21.880, 62.940], ["M6", 23.880, 62.940], ["M6", 25.880, 62.940], ["M6", 5.880, 61.340], ["M6", 7.880, 61.340], ["M6", 9.880, 61.340], ["M6", 11.880, 61.340], ["M6", 13.880, 61.340], ["M6", 15.880, 61.340], ["M6", 17.880, 61.340], ["M6", 19.880, 61.340], ["M6", 21.880, 61.340], ["M6", 23.880, 61.340], ["M6", 25.880, 61.340], ["M6", 5.880, 59.740], ["M6", 7.880, 59.740], ["M6", 9.880, 59.740], ["M6", 11.880, 59.740], ["M6", 13.880, 59.740], ["M6", 15.880, 59.740], ["M6", 17.880, 59.740], ["M6", 19.880, 59.740], ["M6", 21.880, 59.740], ["M6", 23.880, 59.740], ["M6", 25.880, 59.740], ["M6", 5.880, 58.140], ["M6", 7.880, 58.140], ["M6", 9.880, 58.140], ["M6", 11.880, 58.140], ["M6", 13.880, 58.140], ["M6", 15.880, 58.140], ["M6", 17.880, 58.140], ["M6", 19.880, 58.140], ["M6", 21.880, 58.140], ["M6", 23.880, 58.140], ["M6", 25.880, 58.140], ["M6", 5.880, 56.540], ["M6", 7.880, 56.540], ["M6", 9.880, 56.540], ["M6", 11.880, 56.540], ["M6", 13.880, 56.540], ["M6", 15.880, 56.540], ["M6", 17.880, 56.540], ["M6", 19.880, 56.540], ["M6", 21.880, 56.540], ["M6", 23.880, 56.540], ["M6", 25.880, 56.540], ["M6", 5.880, 54.940], ["M6", 7.880, 54.940], ["M6", 9.880, 54.940], ["M6", 11.880, 54.940], ["M6", 13.880, 54.940], ["M6", 15.880, 54.940], ["M6", 17.880, 54.940], ["M6", 19.880, 54.940], ["M6", 21.880, 54.940], ["M6", 23.880, 54.940], ["M6", 25.880, 54.940], ["M6", 5.880, 53.340], ["M6", 7.880, 53.340], ["M6", 9.880, 53.340], ["M6", 11.880, 53.340], ["M6", 13.880, 53.340], ["M6", 15.880, 53.340], ["M6", 17.880, 53.340], ["M6", 19.880, 53.340], ["M6", 21.880, 53.340], ["M6", 23.880, 53.340], ["M6", 25.880, 53.340], ["M6", 5.880, 51.740], ["M6", 7.880, 51.740], ["M6", 9.880, 51.740], ["M6", 11.880, 51.740], ["M6", 13.880, 51.740], ["M6", 15.880, 51.740], ["M6", 17.880, 51.740], ["M6", 19.880, 51.740], ["M6", 21.880, 51.740], ["M6", 23.880, 51.740], ["M6", 25.880, 51.740], ["M6", 5.880, 50.140], ["M6", 7.880, 50.140], ["M6", 9.880, 50.140], ["M6", 11.880, 50.140], ["M6", 13.880, 50.140], ["M6", 15.880, 50.140], ["M6", 17.880, 50.140], ["M6", 19.880, 50.140], ["M6", 21.880, 50.140], ["M6", 23.880, 50.140], ["M6", 25.880, 50.140], ["M6", 5.880, 48.540], ["M6", 7.880, 48.540], ["M6", 9.880, 48.540], ["M6", 11.880, 48.540], ["M6", 13.880, 48.540], ["M6", 15.880, 48.540], ["M6", 17.880, 48.540], ["M6", 19.880, 48.540], ["M6", 21.880, 48.540], ["M6", 23.880, 48.540], ["M6", 25.880, 48.540], ["M6", 5.880, 46.940], ["M6", 7.880, 46.940], ["M6", 9.880, 46.940], ["M6", 11.880, 46.940], ["M6", 13.880, 46.940], ["M6", 15.880, 46.940], ["M6", 17.880, 46.940], ["M6", 19.880, 46.940], ["M6", 21.880, 46.940], ["M6", 23.880, 46.940], ["M6", 25.880, 46.940], ["M6", 5.880, 45.340], ["M6", 7.880, 45.340], ["M6", 9.880, 45.340], ["M6", 11.880, 45.340], ["M6", 13.880, 45.340], ["M6", 15.880, 45.340], ["M6", 17.880, 45.340], ["M6", 19.880, 45.340], ["M6", 21.880, 45.340], ["M6", 23.880, 45.340], ["M6", 25.880, 45.340], ["M6", 55.880, 12.280], ["M6", 57.880, 12.280], ["M6", 59.880, 12.280], ["M6", 61.880, 12.280], ["M6", 63.880, 12.280], ["M6", 65.880, 12.280], ["M6", 67.880, 12.280], ["M6", 69.880, 12.280], ["M6", 71.880, 12.280], ["M6", 73.880, 12.280], ["M6", 75.880, 12.280], ["M6", 55.880, 10.680], ["M6", 57.880, 10.680], ["M6", 59.880, 10.680], ["M6", 61.880, 10.680], ["M6", 63.880, 10.680], ["M6", 65.880, 10.680], ["M6", 67.880, 10.680], ["M6", 69.880, 10.680], ["M6", 71.880, 10.680], ["M6", 73.880, 10.680], ["M6", 75.880, 10.680], ["M6", 55.880, 9.080], ["M6", 57.880, 9.080], ["M6", 59.880, 9.080], ["M6", 61.880, 9.080], ["M6", 63.880, 9.080], ["M6", 65.880, 9.080], ["M6", 67.880, 9.080], ["M6", 69.880, 9.080], ["M6", 71.880, 9.080], ["M6", 73.880, 9.080], ["M6", 75.880, 9.080], ["M6", 55.880, 7.480], ["M6", 57.880, 7.480], ["M6", 59.880, 7.480], ["M6", 61.880, 7.480], ["M6", 63.880, 7.480], ["M6", 65.880, 7.480], ["M6", 67.880, 7.480], ["M6", 69.880, 7.480], ["M6", 71.880, 7.480], ["M6", 73.880, 7.480], ["M6", 75.880, 7.480], ["M6", 55.880, 5.880], ["M6", 57.880, 5.880], ["M6", 59.880, 5.880], ["M6", 61.880, 5.880], ["M6", 63.880, 5.880], ["M6", 65.880, 5.880], ["M6", 67.880, 5.880], ["M6", 69.880, 5.880], ["M6", 71.880, 5.880], ["M6", 73.880, 5.880], ["M6", 75.880, 5.880], ["M6", 55.880, 4.280], ["M6", 57.880, 4.280], ["M6", 59.880, 4.280], ["M6", 61.880, 4.280], ["M6", 63.880, 4.280], ["M6", 65.880, 4.280], ["M6", 67.880, 4.280], ["M6", 69.880, 4.280], ["M6", 71.880, 4.280], ["M6", 73.880, 4.280], ["M6", 75.880, 4.280], ["M6", 55.880, 2.680], ["M6", 57.880, 2.680], ["M6", 59.880, 2.680], ["M6", 61.880, 2.680], ["M6", 63.880, 2.680], ["M6", 65.880, 2.680], ["M6", 67.880, 2.680], ["M6", 69.880, 2.680], ["M6", 71.880, 2.680], ["M6", 73.880, 2.680], ["M6", 75.880, 2.680], ["M6", 55.880, 1.080], ["M6", 57.880, 1.080], ["M6", 59.880, 1.080], ["M6", 61.880, 1.080], ["M6", 63.880, 1.080], ["M6", 65.880, 1.080], ["M6", 67.880, 1.080], ["M6", 69.880, 1.080], ["M6", 71.880, 1.080], ["M6", 73.880, 1.080], ["M6", 75.880, 1.080], ["M6", 55.880, 112.940], ["M6", 57.880, 112.940], ["M6", 59.880, 112.940], ["M6", 61.880, 112.940], ["M6", 63.880, 112.940], ["M6", 65.880, 112.940], ["M6", 67.880, 112.940], ["M6", 69.880, 112.940], ["M6", 71.880, 112.940], ["M6", 73.880, 112.940], ["M6", 75.880, 112.940], ["M6", 55.880, 111.340], ["M6", 57.880, 111.340], ["M6", 59.880, 111.340], ["M6", 61.880, 111.340], ["M6", 63.880, 111.340], ["M6", 65.880, 111.340], ["M6", 67.880, 111.340], ["M6", 69.880, 111.340], ["M6", 71.880, 111.340], ["M6", 73.880, 111.340], ["M6", 75.880, 111.340], ["M6", 55.880, 109.740], ["M6", 57.880, 109.740], ["M6", 59.880, 109.740], ["M6", 61.880, 109.740], ["M6", 63.880, 109.740], ["M6", 65.880, 109.740], ["M6", 67.880, 109.740], ["M6", 69.880, 109.740], ["M6", 71.880, 109.740], ["M6", 73.880, 109.740], ["M6", 75.880, 109.740], ["M6", 55.880, 108.140], ["M6", 57.880, 108.140], ["M6", 59.880, 108.140], ["M6", 61.880, 108.140], ["M6", 63.880, 108.140], ["M6", 65.880, 108.140], ["M6", 67.880, 108.140], ["M6", 69.880, 108.140], ["M6", 71.880, 108.140], ["M6", 73.880, 108.140], ["M6", 75.880, 108.140], ["M6", 55.880, 106.540], ["M6", 57.880, 106.540], ["M6", 59.880, 106.540], ["M6", 61.880, 106.540], ["M6", 63.880, 106.540], ["M6", 65.880, 106.540], ["M6", 67.880, 106.540], ["M6", 69.880, 106.540], ["M6", 71.880, 106.540], ["M6", 73.880, 106.540], ["M6", 75.880, 106.540], ["M6", 55.880, 104.940], ["M6", 57.880, 104.940], ["M6", 59.880, 104.940], ["M6", 61.880, 104.940], ["M6", 63.880, 104.940], ["M6", 65.880, 104.940], ["M6", 67.880, 104.940], ["M6", 69.880, 104.940], ["M6", 71.880, 104.940], ["M6", 73.880, 104.940], ["M6", 75.880, 104.940], ["M6", 55.880, 103.340], ["M6", 57.880, 103.340], ["M6", 59.880, 103.340], ["M6", 61.880, 103.340], ["M6", 63.880, 103.340], ["M6", 65.880, 103.340], ["M6", 67.880, 103.340], ["M6", 69.880, 103.340], ["M6", 71.880, 103.340], ["M6", 73.880, 103.340], ["M6", 75.880, 103.340], ["M6", 55.880, 101.740], ["M6", 57.880, 101.740], ["M6", 59.880, 101.740], ["M6", 61.880, 101.740], ["M6", 63.880, 101.740], ["M6", 65.880, 101.740], ["M6", 67.880, 101.740], ["M6", 69.880, 101.740], ["M6", 71.880, 101.740], ["M6", 73.880, 101.740], ["M6", 75.880, 101.740], ["M6", 55.880, 100.140], ["M6", 57.880, 100.140], ["M6", 59.880, 100.140], ["M6", 61.880, 100.140], ["M6", 63.880, 100.140], ["M6", 65.880, 100.140], ["M6", 67.880, 100.140], ["M6", 69.880, 100.140], ["M6", 71.880, 100.140], ["M6", 73.880, 100.140], ["M6", 75.880, 100.140], ["M6", 55.880, 98.540], ["M6", 57.880, 98.540], ["M6", 59.880, 98.540], ["M6", 61.880, 98.540], ["M6", 63.880, 98.540], ["M6", 65.880, 98.540], ["M6", 67.880, 98.540], ["M6", 69.880, 98.540], ["M6", 71.880, 98.540], ["M6", 73.880, 98.540], ["M6", 75.880, 98.540], ["M6", 55.880, 96.940], ["M6", 57.880, 96.940], ["M6", 59.880, 96.940], ["M6", 61.880, 96.940], ["M6", 63.880, 96.940], ["M6", 65.880, 96.940], ["M6", 67.880, 96.940], ["M6", 69.880, 96.940], ["M6", 71.880, 96.940], ["M6", 73.880, 96.940], ["M6", 75.880, 96.940], ["M6", 55.880, 95.340], ["M6", 57.880, 95.340], ["M6", 59.880, 95.340], ["M6", 61.880, 95.340], ["M6", 63.880, 95.340], ["M6", 65.880, 95.340], ["M6", 67.880, 95.340], ["M6", 69.880, 95.340], ["M6", 71.880, 95.340], ["M6", 73.880, 95.340], ["M6", 75.880, 95.340]]
