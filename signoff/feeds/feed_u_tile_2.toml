# Written by flow/tile_feeds.py from the routed tile and the top's placement.
# Feed points of u_tile_2: the tile's M6 straps under the top's bump squares.
[power]
sources.VDD = [["M6", 1.080, 12.924], ["M6", 3.080, 12.924], ["M6", 5.080, 12.924], ["M6", 7.080, 12.924], ["M6", 9.080, 12.924], ["M6", 11.080, 12.924], ["M6", 13.080, 12.924], ["M6", 15.080, 12.924], ["M6", 1.080, 11.324], ["M6", 3.080, 11.324], ["M6", 5.080, 11.324], ["M6", 7.080, 11.324], ["M6", 9.080, 11.324], ["M6", 11.080, 11.324], ["M6", 13.080, 11.324], ["M6", 15.080, 11.324], ["M6", 1.080, 9.724], ["M6", 3.080, 9.724], ["M6", 5.080, 9.724], ["M6", 7.080, 9.724], ["M6", 9.080, 9.724], ["M6", 11.080, 9.724], ["M6", 13.080, 9.724], ["M6", 15.080, 9.724], ["M6", 1.080, 8.124], ["M6", 3.080, 8.124], ["M6", 5.080, 8.124], ["M6", 7.080, 8.124], ["M6", 9.080, 8.124], ["M6", 11.080, 8.124], ["M6", 13.080, 8.124], ["M6", 15.080, 8.124], ["M6", 1.080, 6.524], ["M6", 3.080, 6.524], ["M6", 5.080, 6.524], ["M6", 7.080, 6.524], ["M6", 9.080, 6.524], ["M6", 11.080, 6.524], ["M6", 13.080, 6.524], ["M6", 15.080, 6.524], ["M6", 1.080, 4.924], ["M6", 3.080, 4.924], ["M6", 5.080, 4.924], ["M6", 7.080, 4.924], ["M6", 9.080, 4.924], ["M6", 11.080, 4.924], ["M6", 13.080, 4.924], ["M6", 15.080, 4.924], ["M6", 1.080, 3.324], ["M6", 3.080, 3.324], ["M6", 5.080, 3.324], ["M6", 7.080, 3.324], ["M6", 9.080, 3.324], ["M6", 11.080, 3.324], ["M6", 13.080, 3.324], ["M6", 15.080, 3.324], ["M6", 1.080, 1.724], ["M6", 3.080, 1.724], ["M6", 5.080, 1.724], ["M6", 7.080, 1.724], ["M6", 9.080, 1.724], ["M6", 11.080, 1.724], ["M6", 13.080, 1.724], ["M6", 15.080, 1.724], ["M6", 1.080, 113.584], ["M6", 3.080, 113.584], ["M6", 5.080, 113.584], ["M6", 7.080, 113.584], ["M6", 9.080, 113.584], ["M6", 11.080, 113.584], ["M6", 13.080, 113.584], ["M6", 15.080, 113.584], ["M6", 1.080, 111.984], ["M6", 3.080, 111.984], ["M6", 5.080, 111.984], ["M6", 7.080, 111.984], ["M6", 9.080, 111.984], ["M6", 11.080, 111.984], ["M6", 13.080, 111.984], ["M6", 15.080, 111.984], ["M6", 1.080, 110.384], ["M6", 3.080, 110.384], ["M6", 5.080, 110.384], ["M6", 7.080, 110.384], ["M6", 9.080, 110.384], ["M6", 11.080, 110.384], ["M6", 13.080, 110.384], ["M6", 15.080, 110.384], ["M6", 1.080, 108.784], ["M6", 3.080, 108.784], ["M6", 5.080, 108.784], ["M6", 7.080, 108.784], ["M6", 9.080, 108.784], ["M6", 11.080, 108.784], ["M6", 13.080, 108.784], ["M6", 15.080, 108.784], ["M6", 1.080, 107.184], ["M6", 3.080, 107.184], ["M6", 5.080, 107.184], ["M6", 7.080, 107.184], ["M6", 9.080, 107.184], ["M6", 11.080, 107.184], ["M6", 13.080, 107.184], ["M6", 15.080, 107.184], ["M6", 1.080, 105.584], ["M6", 3.080, 105.584], ["M6", 5.080, 105.584], ["M6", 7.080, 105.584], ["M6", 9.080, 105.584], ["M6", 11.080, 105.584], ["M6", 13.080, 105.584], ["M6", 15.080, 105.584], ["M6", 1.080, 103.984], ["M6", 3.080, 103.984], ["M6", 5.080, 103.984], ["M6", 7.080, 103.984], ["M6", 9.080, 103.984], ["M6", 11.080, 103.984], ["M6", 13.080, 103.984], ["M6", 15.080, 103.984], ["M6", 1.080, 102.384], ["M6", 3.080, 102.384], ["M6", 5.080, 102.384], ["M6", 7.080, 102.384], ["M6", 9.080, 102.384], ["M6", 11.080, 102.384], ["M6", 13.080, 102.384], ["M6", 15.080, 102.384], ["M6", 1.080, 100.784], ["M6", 3.080, 100.784], ["M6", 5.080, 100.784], ["M6", 7.080, 100.784], ["M6", 9.080, 100.784], ["M6", 11.080, 100.784], ["M6", 13.080, 100.784], ["M6", 15.080, 100.784], ["M6", 1.080, 99.184], ["M6", 3.080, 99.184], ["M6", 5.080, 99.184], ["M6", 7.080, 99.184], ["M6", 9.080, 99.184], ["M6", 11.080, 99.184], ["M6", 13.080, 99.184], ["M6", 15.080, 99.184], ["M6", 1.080, 97.584], ["M6", 3.080, 97.584], ["M6", 5.080, 97.584], ["M6", 7.080, 97.584], ["M6", 9.080, 97.584], ["M6", 11.080, 97.584], ["M6", 13.080, 97.584], ["M6", 15.080, 97.584], ["M6", 1.080, 95.984], ["M6", 3.080, 95.984], ["M6", 5.080, 95.984], ["M6", 7.080, 95.984], ["M6", 9.080, 95.984], ["M6", 11.080, 95.984], ["M6", 13.080, 95.984], ["M6", 15.080, 95.984], ["M6", 45.544, 63.584], ["M6", 47.544, 63.584], ["M6", 49.544, 63.584], ["M6", 51.544, 63.584], ["M6", 53.544, 63.584], ["M6", 55.544, 63.584], ["M6", 57.544, 63.584], ["M6", 59.544, 63.584], ["M6", 61.544, 63.584], ["M6", 63.544, 63.584], ["M6", 65.544, 63.584], ["M6", 45.544, 61.984], ["M6", 47.544, 61.984], ["M6", 49.544, 61.984], ["M6", 51.544, 61.984], ["M6", 53.544, 61.984], ["M6", 55.544, 61.984], ["M6", 57.544, 61.984], ["M6", 59.544, 61.984], ["M6", 61.544, 61.984], ["M6", 63.544, 61.984], ["M6", 65.544, 61.984], ["M6", 45.544, 60.384], ["M6", 47.544, 60.384], ["M6", 49.544, 60.384], ["M6", 51.544, 60.384], ["M6", 53.544, 60.384], ["M6", 55.544, 60.384], ["M6", 57.544, 60.384], ["M6", 59.544, 60.384], ["M6", 61.544, 60.384], ["M6", 63.544, 60.384], ["M6", 65.544, 60.384], ["M6", 45.544, 58.784], ["M6", 47.544, 58.784], ["M6", 49.544, 58.784], ["M6", 51.544, 58.784], ["M6", 53.544, 58.784], ["M6", 55.544, 58.784], ["M6", 57.544, 58.784], ["M6", 59.544, 58.784], ["M6", 61.544, 58.784], ["M6", 63.544, 58.784], ["M6", 65.544, 58.784], ["M6", 45.544, 57.184], ["M6", 47.544, 57.184], ["M6", 49.544, 57.184], ["M6", 51.544, 57.184], ["M6", 53.544, 57.184], ["M6", 55.544, 57.184], ["M6", 57.544, 57.184], ["M6", 59.544, 57.184], ["M6", 61.544, 57.184], ["M6", 63.544, 57.184], ["M6", 65.544, 57.184], ["M6", 45.544, 55.584], ["M6", 47.544, 55.584], ["M6", 49.544, 55.584], ["M6", 51.544, 55.584], ["M6", 53.544, 55.584], ["M6", 55.544, 55.584], ["M6", 57.544, 55.584], ["M6", 59.544, 55.584], ["M6", 61.544, 55.584], ["M6", 63.544, 55.584], ["M6", 65.544, 55.584], ["M6", 45.544, 53.984], ["M6", 47.544, 53.984], ["M6", 49.544, 53.984], ["M6", 51.544, 53.984], ["M6", 53.544, 53.984], ["M6", 55.544, 53.984], ["M6", 57.544, 53.984], ["M6", 59.544, 53.984], ["M6", 61.544, 53.984], ["M6", 63.544, 53.984], ["M6", 65.544, 53.984], ["M6", 45.544, 52.384], ["M6", 47.544, 52.384], ["M6", 49.544, 52.384], ["M6", 51.544, 52.384], ["M6", 53.544, 52.384], ["M6", 55.544, 52.384], ["M6", 57.544, 52.384], ["M6", 59.544, 52.384], ["M6", 61.544, 52.384], ["M6", 63.544, 52.384], ["M6", 65.544, 52.384], ["M6", 45.544, 50.784], ["M6", 47.544, 50.784], ["M6", 49.544, 50.784], ["M6", 51.544, 50.784], ["M6", 53.544, 50.784], ["M6", 55.544, 50.784], ["M6", 57.544, 50.784], ["M6", 59.544, 50.784], ["M6", 61.544, 50.784], ["M6", 63.544, 50.784], ["M6", 65.544, 50.784], ["M6", 45.544, 49.184], ["M6", 47.544, 49.184], ["M6", 49.544, 49.184], ["M6", 51.544, 49.184], ["M6", 53.544, 49.184], ["M6", 55.544, 49.184], ["M6", 57.544, 49.184], ["M6", 59.544, 49.184], ["M6", 61.544, 49.184], ["M6", 63.544, 49.184], ["M6", 65.544, 49.184], ["M6", 45.544, 47.584], ["M6", 47.544, 47.584], ["M6", 49.544, 47.584], ["M6", 51.544, 47.584], ["M6", 53.544, 47.584], ["M6", 55.544, 47.584], ["M6", 57.544, 47.584], ["M6", 59.544, 47.584], ["M6", 61.544, 47.584], ["M6", 63.544, 47.584], ["M6", 65.544, 47.584], ["M6", 45.544, 45.984], ["M6", 47.544, 45.984], ["M6", 49.544, 45.984], ["M6", 51.544, 45.984], ["M6", 53.544, 45.984], ["M6", 55.544, 45.984], ["M6", 57.544, 45.984], ["M6", 59.544, 45.984], ["M6", 61.544, 45.984], ["M6", 63.544, 45.984], ["M6", 65.544, 45.984]]
sources.VSS = [["M6", 1.080, 62.940], ["M6", 3.080, 62.940], ["M6", 5.080, 62.940], ["M6", 7.080, 62.940], ["M6", 9.080, 62.940], ["M6", 11.080, 62.940], ["M6", 13.080, 62.940], ["M6", 15.080, 62.940], ["M6", 1.080, 61.340], ["M6", 3.080, 61.340], ["M6", 5.080, 61.340], ["M6", 7.080, 61.340], ["M6", 9.080, 61.340], ["M6", 11.080, 61.340], ["M6", 13.080, 61.340], ["M6", 15.080, 61.340], ["M6", 1.080, 59.740], ["M6", 3.080, 59.740], ["M6", 5.080, 59.740], ["M6", 7.080, 59.740], ["M6", 9.080, 59.740], ["M6", 11.080, 59.740], ["M6", 13.080, 59.740], ["M6", 15.080, 59.740], ["M6", 1.080, 58.140], ["M6", 3.080, 58.140], ["M6", 5.080, 58.140], ["M6", 7.080, 58.140], ["M6", 9.080, 58.140], ["M6", 11.080, 58.140], ["M6", 13.080, 58.140], ["M6", 15.080, 58.140], ["M6", 1.080, 56.540], ["M6", 3.080, 56.540], ["M6", 5.080, 56.540], ["M6", 7.080, 56.540], ["M6", 9.080, 56.540], ["M6", 11.080, 56.540], ["M6", 13.080, 56.540], ["M6", 15.080, 56.540], ["M6", 1.080, 54.940], ["M6", 3.080, 54.940], ["M6", 5.080, 54.940], ["M6", 7.080, 54.940], ["M6", 9.080, 54.940], ["M6", 11.080, 54.940], ["M6", 13.080, 54.940], ["M6", 15.080, 54.940], ["M6", 1.080, 53.340], ["M6", 3.080, 53.340], ["M6", 5.080, 53.340], ["M6", 7.080, 53.340], ["M6", 9.080, 53.340], ["M6", 11.080, 53.340], ["M6", 13.080, 53.340], ["M6", 15.080, 53.340], ["M6", 1.080, 51.740], ["M6", 3.080, 51.740], ["M6", 5.080, 51.740], ["M6", 7.080, 51.740], ["M6", 9.080, 51.740], ["M6", 11.080, 51.740], ["M6", 13.080, 51.740], ["M6", 15.080, 51.740], ["M6", 1.080, 50.140], ["M6", 3.080, 50.140], ["M6", 5.080, 50.140], ["M6", 7.080, 50.140], ["M6", 9.080, 50.140], ["M6", 11.080, 50.140], ["M6", 13.080, 50.140], ["M6", 15.080, 50.140], ["M6", 1.080, 48.540], ["M6", 3.080, 48.540], ["M6", 5.080, 48.540], ["M6", 7.080, 48.540], ["M6", 9.080, 48.540], ["M6", 11.080, 48.540], ["M6", 13.080, 48.540], ["M6", 15.080, 48.540], ["M6", 1.080, 46.940], ["M6", 3.080, 46.940], ["M6", 5.080, 46.940], ["M6", 7.080, 46.940], ["M6", 9.080, 46.940], ["M6", 11.080, 46.940], ["M6", 13.080, 46.940], ["M6", 15.080, 46.940], ["M6", 1.080, 45.340], ["M6", 3.080, 45.340], ["M6", 5.080, 45.340], ["M6", 7.080, 45.340], ["M6", 9.080, 45.340], ["M6", 11.080, 45.340], ["M6", 13.080, 45.340], ["M6", 15.080, 45.340], ["M6", 45.544, 12.280], ["M6", 47.544, 12.280], ["M6", 49.544, 12.280], ["M6", 51.544, 12.280], ["M6", 53.544, 12.280], ["M6", 55.544, 12.280], ["M6", 57.544, 12.280], ["M6", 59.544, 12.280], ["M6", 61.544, 12.280], ["M6", 63.544, 12.280], ["M6", 65.544, 12.280], ["M6", 45.544, 10.680], ["M6", 47.544, 10.680], ["M6", 49.544, 10.680], ["M6", 51.544, 10.680], ["M6", 53.544, 10.680], ["M6", 55.544, 10.680], ["M6", 57.544, 10.680], ["M6", 59.544, 10.680], ["M6", 61.544, 10.680], ["M6", 63.544, 10.680], ["M6", 65.544, 10.680], ["M6", 45.544, 9.080], ["M6", 47.544, 9.080], ["M6", 49.544, 9.080], ["M6", 51.544, 9.080], ["M6", 53.544, 9.080], ["M6", 55.544, 9.080], ["M6", 57.544, 9.080], ["M6", 59.544, 9.080], ["M6", 61.544, 9.080], ["M6", 63.544, 9.080], ["M6", 65.544, 9.080], ["M6", 45.544, 7.480], ["M6", 47.544, 7.480], ["M6", 49.544, 7.480], ["M6", 51.544, 7.480], ["M6", 53.544, 7.480], ["M6", 55.544, 7.480], ["M6", 57.544, 7.480], ["M6", 59.544, 7.480], ["M6", 61.544, 7.480], ["M6", 63.544, 7.480], ["M6", 65.544, 7.480], ["M6", 45.544, 5.880], ["M6", 47.544, 5.880], ["M6", 49.544, 5.880], ["M6", 51.544, 5.880], ["M6", 53.544, 5.880], ["M6", 55.544, 5.880], ["M6", 57.544, 5.880], ["M6", 59.544, 5.880], ["M6", 61.544, 5.880], ["M6", 63.544, 5.880], ["M6", 65.544, 5.880], ["M6", 45.544, 4.280], ["M6", 47.544, 4.280], ["M6", 49.544, 4.280], ["M6", 51.544, 4.280], ["M6", 53.544, 4.280], ["M6", 55.544, 4.280], ["M6", 57.544, 4.280], ["M6", 59.544, 4.280], ["M6", 61.544, 4.280], ["M6", 63.544, 4.280], ["M6", 65.544, 4.280], ["M6", 45.544, 2.680], ["M6", 47.544, 2.680], ["M6", 49.544, 2.680], ["M6", 51.544, 2.680], ["M6", 53.544, 2.680], ["M6", 55.544, 2.680], ["M6", 57.544, 2.680], ["M6", 59.544, 2.680], ["M6", 61.544, 2.680], ["M6", 63.544, 2.680], ["M6", 65.544, 2.680], ["M6", 45.544, 1.080], ["M6", 47.544, 1.080], ["M6", 49.544, 1.080], ["M6", 51.544, 1.080], ["M6", 53.544, 1.080], ["M6", 55.544, 1.080], ["M6", 57.544, 1.080], ["M6", 59.544, 1.080], ["M6", 61.544, 1.080], ["M6", 63.544, 1.080], ["M6", 65.544, 1.080], ["M6", 45.544, 112.940], ["M6", 47.544, 112.940], ["M6", 49.544, 112.940], ["M6", 51.544, 112.940], ["M6", 53.544, 112.940], ["M6", 55.544, 112.940], ["M6", 57.544, 112.940], ["M6", 59.544, 112.940], ["M6", 61.544, 112.940], ["M6", 63.544, 112.940], ["M6", 65.544, 112.940], ["M6", 45.544, 111.340], ["M6", 47.544, 111.340], ["M6", 49.544, 111.340], ["M6", 51.544, 111.340], ["M6", 53.544, 111.340], ["M6", 55.544, 111.340], ["M6", 57.544, 111.340], ["M6", 59.544, 111.340], ["M6", 61.544, 111.340], ["M6", 63.544, 111.340], ["M6", 65.544, 111.340], ["M6", 45.544, 109.740], ["M6", 47.544, 109.740], ["M6", 49.544, 109.740], ["M6", 51.544, 109.740], ["M6", 53.544, 109.740], ["M6", 55.544, 109.740], ["M6", 57.544, 109.740], ["M6", 59.544, 109.740], ["M6", 61.544, 109.740], ["M6", 63.544, 109.740], ["M6", 65.544, 109.740], ["M6", 45.544, 108.140], ["M6", 47.544, 108.140], ["M6", 49.544, 108.140], ["M6", 51.544, 108.140], ["M6", 53.544, 108.140], ["M6", 55.544, 108.140], ["M6", 57.544, 108.140], ["M6", 59.544, 108.140], ["M6", 61.544, 108.140], ["M6", 63.544, 108.140], ["M6", 65.544, 108.140], ["M6", 45.544, 106.540], ["M6", 47.544, 106.540], ["M6", 49.544, 106.540], ["M6", 51.544, 106.540], ["M6", 53.544, 106.540], ["M6", 55.544, 106.540], ["M6", 57.544, 106.540], ["M6", 59.544, 106.540], ["M6", 61.544, 106.540], ["M6", 63.544, 106.540], ["M6", 65.544, 106.540], ["M6", 45.544, 104.940], ["M6", 47.544, 104.940], ["M6", 49.544, 104.940], ["M6", 51.544, 104.940], ["M6", 53.544, 104.940], ["M6", 55.544, 104.940], ["M6", 57.544, 104.940], ["M6", 59.544, 104.940], ["M6", 61.544, 104.940], ["M6", 63.544, 104.940], ["M6", 65.544, 104.940], ["M6", 45.544, 103.340], ["M6", 47.544, 103.340], ["M6", 49.544, 103.340], ["M6", 51.544, 103.340], ["M6", 53.544, 103.340], ["M6", 55.544, 103.340], ["M6", 57.544, 103.340], ["M6", 59.544, 103.340], ["M6", 61.544, 103.340], ["M6", 63.544, 103.340], ["M6", 65.544, 103.340], ["M6", 45.544, 101.740], ["M6", 47.544, 101.740], ["M6", 49.544, 101.740], ["M6", 51.544, 101.740], ["M6", 53.544, 101.740], ["M6", 55.544, 101.740], ["M6", 57.544, 101.740], ["M6", 59.544, 101.740], ["M6", 61.544, 101.740], ["M6", 63.544, 101.740], ["M6", 65.544, 101.740], ["M6", 45.544, 100.140], ["M6", 47.544, 100.140], ["M6", 49.544, 100.140], ["M6", 51.544, 100.140], ["M6", 53.544, 100.140], ["M6", 55.544, 100.140], ["M6", 57.544, 100.140], ["M6", 59.544, 100.140], ["M6", 61.544, 100.140], ["M6", 63.544, 100.140], ["M6", 65.544, 100.140], ["M6", 45.544, 98.540], ["M6", 47.544, 98.540], ["M6", 49.544, 98.540], ["M6", 51.544, 98.540], ["M6", 53.544, 98.540], ["M6", 55.544, 98.540], ["M6", 57.544, 98.540], ["M6", 59.544, 98.540], ["M6", 61.544, 98.540], ["M6", 63.544, 98.540], ["M6", 65.544, 98.540], ["M6", 45.544, 96.940], ["M6", 47.544, 96.940], ["M6", 49.544, 96.940], ["M6", 51.544, 96.940], ["M6", 53.544, 96.940], ["M6", 55.544, 96.940], ["M6", 57.544, 96.940], ["M6", 59.544, 96.940], ["M6", 61.544, 96.940], ["M6", 63.544, 96.940], ["M6", 65.544, 96.940], ["M6", 45.544, 95.340], ["M6", 47.544, 95.340], ["M6", 49.544, 95.340], ["M6", 51.544, 95.340], ["M6", 53.544, 95.340], ["M6", 55.544, 95.340], ["M6", 57.544, 95.340], ["M6", 59.544, 95.340], ["M6", 61.544, 95.340], ["M6", 63.544, 95.340], ["M6", 65.544, 95.340]]
